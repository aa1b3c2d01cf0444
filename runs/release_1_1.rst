Run release-1.1: one clean make signoff and make handoff of the release commit
=============================================================================

Release 1.1 is commit b5a9f54. This run cloned it into an empty folder, linked ``build/`` to an empty cache folder,
and ran ``make signoff`` and then ``make handoff`` in one script, without a stop and without a change to the clone
or the build folder between them. ``make signoff`` builds every level and the fast-reroute revision to GDS, runs
``signoff run --release`` on the five configurations (an open item fails, and every figure is compared with the
record in ``runs/signoff.csv``), and then the project's own checks; ``make handoff`` writes both revisions' hand-off
views. Each OpenROAD session ran at its pinned thread count: eight for the bank and the top, six for the front. Beside
it ran a hand-off rebuild in another build folder (run handoff-1, ``make -j 2`` at two threads a session) and one CI
run.

The run::

    start b5a9f54 2026-12-25T08:33:22Z
    make signoff exit 0 2026-12-25T12:50:57Z     (real 257m34.8s)
    make handoff exit 0 2026-12-25T13:37:53Z     (real 46m56.6s)

CI (``.ci/run``, the README's ``make ci``) passed on the release commit when it landed, in 546 s, within its aim of
20 minutes.

Builds and sign-off
-------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Started (UTC)
     - Ended (UTC)
     - Stage time, summed
   * - fpc_front
     - 08:33
     - 08:56
     - 1,373 s
   * - fpc_bank
     - 08:33
     - 10:13
     - 6,000 s, of which the detailed route 4,031 s
   * - fpc_top
     - 10:13
     - 10:45
     - 1,903 s
   * - fpc_bank_frr
     - 10:13
     - 11:31
     - 4,700 s, of which the routing of the patch 2,200 s and the routed ECO 822 s
   * - fpc_top_frr (``make eco-frr-top``)
     - 11:44
     - 11:45
     - 65 s

The databases equal those of the runs that the README quoted before this one. The GDS and netlists of every level and
of both revisions have the same SHA-256 as route-20's (front and both tops) and release-1.0's (bank and revised bank),
and the top's SPEF differs only in its ``*DATE`` line::

    669c5f97ec8e22dd fpc_bank/6_final.gds        6583c91b0749e4ab fpc_front/6_final.gds
    3be41df5841a04bf fpc_top/6_final.gds         23adecb1fe9acef2 frr/fpc_bank/6_final.gds
    c9b369ee45a10dd7 frr/fpc_top/6_final.gds     56cd9869fcd4fd5e fpc_top/6_final.v (and frr/fpc_top/6_final.v)

The layout picture of route-20 (``images/top_route20.png``) is therefore this run's as well.

.. image:: images/top_route20.png
   :alt: The top of run release-1.1, the same layout as route-20's

The verdict lines of ``make signoff``::

    === signoff fpc_front ended 10:45: SIGNOFF PASS fpc_front: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    === signoff fpc_bank ended 10:45: SIGNOFF PASS fpc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    === signoff fpc_bank_frr ended 11:44: SIGNOFF PASS fpc_bank_frr: 30 passed; not applicable: antenna, rebuilt, levels, faults
    === signoff fpc_top ended 11:45: SIGNOFF PASS fpc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    === signoff fpc_top_frr ended 12:18: SIGNOFF PASS fpc_top_frr: 31 passed; not applicable: antenna, rebuilt, faults

(The script reports a run's end when it waits for it. The reports were written at 09:14 for the front, 10:33 for the
bank, 11:15 for the top, 11:44 for the revised bank and 12:18 for the revision's top.)

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup SS (ps)
     - Hold SS / FF (ps)
     - Port skew (ps)
     - IR VDD / VSS (%)
     - Power (mW)
     - Cell area (um2)
   * - fpc_bank
     - PASS, 29 passed
     - +9.8
     - +18.3 / +2.1
     - 34.6
     - 0.50 / 0.74
     - 89.0
     - 3,136.2
   * - fpc_front
     - PASS, 28 passed
     - +4.7
     - +23.9 / +4.3
     - 18.2
     - 0.60 / 0.54
     - 22.5
     - 3,562.0
   * - fpc_bank_frr
     - PASS, 30 passed
     - +10.7
     - +13.4 / +1.0
     - 34.0
     - 0.46 / 0.71
     - 89.0
     - 3,182.5
   * - fpc_top
     - PASS, 30 passed
     - +11.9
     - +11.3 / +4.5
     - 37.7
     - 1.07 / 0.875
     - 405.2
     - 4,002.6
   * - fpc_top_frr
     - PASS, 31 passed
     - +11.9
     - +11.3 / +4.5
     - 37.7
     - 1.07 / 0.875
     - 405.4
     - 4,002.6

Every figure equals run route-20's (front and tops) or release-1.0's (banks), as the ``record`` check of each
``--release`` run requires within its tolerance. The frozen tables and goals::

    fpc_bank_frr frozen: ports, pins, pin_order, outline, placement, clock_tree: 0 changes
    fpc_bank_frr goals: die_area_um2 13730 (at most 13730), eco_cells 294 (at most 300)
    fpc_top goals: bench_headers_per_cycle 1 (at least 0.99), bench_idle_latency_cycles 21 (at most 26),
      die_area_um2 93165 (at most 93166)
    fpc_top_frr frozen: ports, pins, pin_order, outline, placement, clock_tree: 0 changes
    fpc_top_frr goals: bench_headers_per_cycle 1 (at least 0.99), bench_idle_latency_cycles 21 (at most 26),
      die_area_um2 93165 (at most 93166), top_cells_changed 0 (at most 0)

Result bit 58 of the revision, the worst of each check from ``eco/frr/top_report.tcl``
(``build/frr/fpc_top/logs/6_report_*.log``), equal to route-20's::

    Bit 58: SS u_bank2 setup slack 265.026672 ps to g_result[2].u_result_buffer.words[2][58]$_DFF_P_/D
    Bit 58: SS u_bank1 hold slack 229.879120 ps to g_result[1].u_result_buffer.words[1][58]$_DFF_P_/D
    Bit 58: FF u_bank3 setup slack 522.952271 ps to g_result[3].u_result_buffer.words[5][58]$_DFF_P_/D
    Bit 58: FF u_bank0 hold slack 125.678215 ps to g_result[0].u_result_buffer.words[5][58]$_DFF_P_/D

Own checks
----------

The own checks of ``make signoff`` followed the sign-offs in the same script, which ended at 12:50:57 after 257 min
35 s (``29 passed, 0 failed``, the five sign-offs counted apart)::

    pass  make liberty, make front, make bank, make top, make frr_bank, make eco-frr-top
    pass  scan shift simulation            (and revision: scan_shift_sim: PASS (fpc_bank_frr fpc_top_frr))
    pass  mutant proofs, and revision
    pass  bank reset proof, and revision
    pass  four-state simulation
    pass  targets fpc_bank, fpc_front, fpc_top, and the revision's three
    pass  compare-stage slack              76.4 ps of setup at SS into 170 compare registers, at least 60 ps
    pass  flat timing base func SS         setup_wns=4.8 hold_wns=5.4
    pass  flat timing base func FF         setup_wns=171.0 hold_wns=4.4
    pass  flat timing base shift SS        setup_wns=12.7 hold_wns=5.4
    pass  flat timing base shift FF        setup_wns=149.5 hold_wns=4.4
    pass  flat timing frr func SS          setup_wns=4.8 hold_wns=5.4
    pass  flat timing frr func FF          setup_wns=174.8 hold_wns=1.5
    pass  flat timing frr shift SS         setup_wns=12.7 hold_wns=5.4
    pass  flat timing frr shift FF         setup_wns=149.5 hold_wns=1.5
    pass  bench figures                    1.0000 and 0.9972 headers per cycle, 21 cycles idle latency

From the targets of the top, base revision, then the revision::

    PASS: all levels: 3888 of 125531 cells are SLVT, 3.1% (at most 32%)
    PASS: u_bank0: port registers 505.0 to 572.9 ps (clock pin 235.5 ps), ... at most 34.8 ps from their mean (limit 41.65)
    PASS: u_bank2: port registers 501.4 to 569.3 ps (clock pin 231.9 ps), ... at most 36.1 ps from their mean (limit 41.65)
    PASS: u_front: port registers 499.8 to 530.1 ps (clock pin 325.5 ps), ... at most 22.7 ps from their mean (limit 41.65)
    PASS: all levels: 4232 of 126703 cells are SLVT, 3.3% (at most 32%)
    PASS: u_bank2: port registers 493.4 to 559.4 ps (clock pin 230.8 ps), ... at most 39.1 ps from their mean (limit 41.65)

Every figure equals route-20's: port skew across levels 34.8, 34.5, 36.1 and 34.3 ps at the banks and 22.7 ps at the
front in the base, 38.0, 38.8, 39.1 and 37.3 ps in the revision; channels of 10.02 um; utilization 52.0% (bank) and
53.9% (front) at the start.

Hand-off
--------

``make handoff`` (serial, at two threads a session) wrote ``build/handoff/base/`` and ``build/handoff/frr/`` with
the files that the integration notes list, in 47 minutes. Nothing of it is committed. From the base's reports::

    Timing of fpc_top, mode func, corner SS, with extracted wires
    Group                          Setup (ps)    Hold (ps)
    header inputs                        31.2         24.7
    result outputs                       69.0        107.5
    register inputs                    1803.2         11.3
    into u_front                         37.5         54.1
    out of u_front                       13.2         22.7
    inside the top                       11.9         15.2

    Read-back of fpc_top at SS
      1236 ports compared, 0 disagreements
      u_skid.entry0[223]$_DFF_P_/CLK           early    492.8  late    577.1
      request_address[6]$_DFF_P_/CLK           early    216.4  late    251.1

    drop/VSS: pass, 0.875 % (at most 1.2), 6.12 mV at clkbuf_3_7__f_clk_core_regs (312.876, 108.54)
    drop/VDD: pass, 1.0713 % (at most 1.2), 7.5 mV at u_reorder.u_memory.u_macro (321.478, 34.272)

The read-back of the netlist and of the model passes at SS and FF in both revisions (``READBACK ... PASS (1236
ports)``), the hand-off's own flat timing passes in both modes at SS and FF in both revisions, and
``build/handoff/revisions.rpt`` ends ``HANDOFF REVISIONS: PASS``. The models' clock insertion is the one of review
finding C9, as the release commit wrote it::

    Clock insertion in fpc_top_FF.lib (ps)
      clk_core   min    284.8  max    150.2
      clk_reg    min    122.1  max    149.2

Set beside run handoff-1's views of the same databases, every file of both folders is the same apart from the dates
in the SPEF headers, the read-back reports and the top's three Liberty views, and those differ only in the
clock-tree figures of ``clk_core`` (two to four lines a view).

Not run or not met
------------------

- The top's Liberty views that this run wrote give the clock insertion of ``clk_core`` wrongly: in the base, 284.8 ps
  minimum against 150.2 ps maximum at FF, and at SS only the top's tree to a bank's pin (219.0 and 229.5 ps). Commit
  e4905d7, after the release, corrects them, and run handoff-1 wrote the views again on these same databases. Take
  the top's Liberty views from that run or a later commit; every other view of this run stands.
- The base flow's own hold at SS on the reserved result nets, against the banks' budget, reads -37.6 ps after the
  routed repair, as in route-20. Sign-off holds these nets at 0 in the base, where the banks tie them, and the
  revision's bit 58 keeps +229.9 ps.
