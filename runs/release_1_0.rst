Run release-1.0: every level from a clean clone, sign-off with the release bars, and both revisions' hand-off views
====================================================================================================================

Release 1.0 is commit 49ccf23. This run built every level and the fast-reroute revision from a clean clone with an
empty ``build/`` folder, ran ``signoff run --release`` on the five configurations and the project's own checks
(``make signoff``), and wrote both revisions' hand-off views (``make handoff``). Each OpenROAD session ran at its
pinned thread count: eight for the bank and the top, six for the front, seven for the revised bank's detailed route.
Five commits were made while it ran, and each step below names the commit that it ran at. None of them changes an
input of the bank, the front, the top or the revised bank, whose layouts were built once.

How the run went
----------------

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Time (UTC)
     - Commit
     - Step
   * - 21:00
     - 1011d64
     - ``make signoff`` from a clean clone with ``build/`` empty. Its ``scripts/signoff.sh`` passed ``--release`` with
       ``--record``, which sign-off refuses (``SIGNOFF ERROR: CI and releases compare figures with the record; write
       it in a run of your own``), so the front's sign-off ended at once without a verdict. The script was stopped at
       22:33 and the bank's build, which runs in the background, was left to finish (23:04).
   * - 23:04
     - f9b252c
     - ``make signoff`` again in the same clone with the build kept (``--release`` alone; f9b252c also adds the
       boundary report of flat timing). Make found the front and the bank up to date and built the top and the revised
       bank, ran all five sign-offs and the own checks, and ended at 02:11 with 27 checks passed and the two flat
       timing checks of ``func`` at SS failed.
   * - 00:33
     - f9b252c
     - ``make handoff-base`` beside the revision's sign-offs. It stopped at its flat timing step, which then failed on
       the flat miss and held back the views' manifest.
   * - 01:21
     - d8621b4
     - ``make handoff-base`` finished: the flat step now keeps a miss with its verdict in ``reports/flat`` and fails
       only where flat timing cannot run (``tests/handoff_flat_bad.sh``). ``make handoff-frr`` followed (01:45 to
       02:07).
   * - 02:12
     - bfd1ca5
     - ``make -j 2 handoff``: the comparison of the revisions failed on the abstract, whose only difference was the
       order of the PIN statements (the revision's top listed VDD and VSS first). The check now takes the pins in
       the order of their names and still fails on a moved pin (``tests/handoff_revisions_bad.sh``); it then passed,
       and ``make handoff-bad`` passed.
   * - 02:29
     - 488f8b6
     - The revision's hand-off timing differed from the base's (``inside the top`` setup +46.1 against +16.1 ps at SS)
       although the layouts are the same. The revision's top had been read from the base's DEF, and its extraction
       gave 151,343 resistors where the base's database gives 233,892 (SPEF of 41,687,367 against 45,903,259 bytes,
       the same total capacitance); reading the base's DEF with the base's own abstracts gave the same smaller file.
       ``eco/frr/top.tcl`` now reads the base's database and swaps the revised bank's abstract into the four bank
       instances in place. ``make eco-frr-top`` then wrote a SPEF equal to the base top's, line for line after the
       date, and a netlist equal to the base top's; its DEF and GDS are the same as before. The revision's own checks of
       the top (scan shift, targets and flat timing) ran at this commit, and its sign-off (next row).
   * - 03:04
     - 49ccf23
     - Sign-off of that top failed ``macros`` alone (``fail lef/fpc_bank: 12 differences from the LEF that the layout
       was made with: the obstructions on LVTN, ...``): the database still held the base's abstract beside the
       revised one, both with a master named ``fpc_bank``. The base's abstract now leaves the database after the
       swap. ``make eco-frr-top``, ``signoff run --release`` of ``fpc_top_frr``, ``make handoff-frr`` and ``make -j 2
       handoff`` ran again at this commit; the top's wires, netlist and extraction are unchanged by it.

So the run is not one uninterrupted ``make signoff`` and ``make handoff`` of the release commit. Every build and
every sign-off ran from committed files in the clean clone, and each figure below comes from the last step that
made it.

.. list-table:: Build times
   :header-rows: 1

   * - Level
     - Started (UTC)
     - Stage time, summed
   * - fpc_front
     - 21:00
     - 1,326 s (ended 21:22)
   * - fpc_bank
     - 21:00
     - 7,446 s (ended 23:04), of which the detailed route 5,106 s
   * - fpc_top
     - 23:04
     - 2,579 s (ended 23:47)
   * - fpc_bank_frr
     - 23:04
     - 6,118 s (ended 00:46), of which the detailed route 2,940 s and the routed ECO 1,065 s

The databases repeat earlier runs exactly: the front's and the bank's GDS and netlists have the SHA-256 of
route-14's (``d9f2e067ad00792a...`` for the front's GDS, ``669c5f97ec8e22dd...`` for the bank's), and the top's
those of route-19 (``4d3548d12c26352b...``), and the revised bank's those of route-18 (``23adecb1fe9acef2...``). The
revised bank's detailed route took the same counts of violations pass by pass as route-18 (17,058, 6,483, 6,386,
1,894, ...). The layout picture of route-19 (``images/top_route19.png``) is therefore also this run's, byte for
byte.

.. image:: images/top_route19.png
   :alt: The top of run release-1.0 after detailed routing, the same layout as route-19's

Sign-off
--------

Each configuration ran ``signoff run --release``, which compares every figure with the record in
``runs/signoff.csv`` (the ``record`` check) and fails on any open item. The partitions' runs came before the tops',
for the levels check.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup SS (ps)
     - Hold SS / FF (ps)
     - Port skew (ps)
     - IR VDD / VSS (%)
     - Power (mW)
   * - fpc_bank
     - PASS, 29 passed
     - +9.8
     - +18.3 / +2.1
     - 34.6
     - 0.50 / 0.74
     - 89.0
   * - fpc_front
     - PASS, 28 passed
     - +4.7
     - +23.9 / +4.3
     - 18.2
     - 0.60 / 0.54
     - 22.5
   * - fpc_bank_frr
     - PASS, 30 passed
     - +10.7
     - +13.4 / +1.0
     - 34.0
     - 0.46 / 0.71
     - 89.0
   * - fpc_top
     - PASS, 30 passed
     - +7.0
     - +13.2 / +4.6
     - 38.5
     - 1.07 / 0.87
     - 405.2
   * - fpc_top_frr
     - PASS, 31 passed
     - +7.0
     - +13.2 / +4.6
     - 38.5
     - 1.07 / 0.87
     - 405.4

The verdict lines::

    === signoff fpc_front ended 23:47: SIGNOFF PASS fpc_front: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    === signoff fpc_bank ended 23:47: SIGNOFF PASS fpc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    === signoff fpc_top ended 01:02: SIGNOFF PASS fpc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    === signoff fpc_bank_frr ended 01:01: SIGNOFF PASS fpc_bank_frr: 30 passed; not applicable: antenna, rebuilt, levels, faults
    === signoff fpc_top_frr ended 01:35: SIGNOFF PASS fpc_top_frr: 31 passed; not applicable: antenna, rebuilt, faults
    (49ccf23, 03:27)   SIGNOFF PASS fpc_top_frr: 31 passed; not applicable: antenna, rebuilt, faults

(The script reports a run's end when it waits for it: the top's own run ended about 00:32.) The first line of
``fpc_top_frr`` judged the revision's top read from the DEF; the table gives the second, on the top of commit
49ccf23, whose figures are the same. The frozen tables pass,
the revised bank's with 294 cells against its goal of 300 and the revision's top with no cell changed::

    fpc_bank_frr goals: die_area_um2 13730 (at most 13730), eco_cells 294 (at most 300)
    fpc_top_frr goals: bench_headers_per_cycle 1 (at least 0.99), bench_idle_latency_cycles 21 (at most 26),
      die_area_um2 93165 (at most 93166), top_cells_changed 0 (at most 0)

Result bit 58 of the revision, from ``eco/frr/top_report.tcl`` on the revision's top of commit 488f8b6
(``build/frr/fpc_top/logs/6_report_*.log``); route-19's top, read from the DEF, had read +260.1, +237.8, +524.9 and
+130.1 ps::

    Bit 58: SS u_bank0 setup slack 267.093689 ps to g_result[0].u_result_buffer.words[5][58]$_DFF_P_/D
    Bit 58: SS u_bank2 hold slack 232.441284 ps to g_result[2].u_result_buffer.words[1][58]$_DFF_P_/D
    Bit 58: FF u_bank1 setup slack 524.527710 ps to g_result[1].u_result_buffer.words[3][58]$_DFF_P_/D
    Bit 58: FF u_bank2 hold slack 123.100891 ps to g_result[2].u_result_buffer.words[1][58]$_DFF_P_/D

Own checks
----------

``make signoff`` of f9b252c ended ``27 passed, 2 failed``; the revision's scan shift, targets and flat timing of its
top were run again at 488f8b6 with the same commands (flat timing of ``func`` and ``shift`` at SS at four threads;
at FF, ``func`` stopped at four threads on an assertion inside OpenSTA, ``stl_vector.h:1149 ... Assertion '__n <
this->size()' failed``, and both FF modes ran through at eight, the count of ``make signoff``)::

    pass  scan shift simulation            (and revision: scan_shift_sim: PASS (fpc_bank_frr fpc_top_frr))
    pass  mutant proofs                    issue_stack_bit15 and dispatch_op_valid_reset proved (both revisions)
    pass  bank reset proof                 bank_op_valid_in_reset: successful proof by k-induction (both revisions)
    pass  four-state simulation
    pass  targets fpc_bank, fpc_front, fpc_top and the revision's three: CHECK TARGETS ... PASS
    pass  compare-stage slack
    FAIL  flat timing base func SS         setup_wns=-20.0 hold_wns=8.3 setup_tns=-325.9
    pass  flat timing base func FF         setup_wns=165.2 hold_wns=4.4
    pass  flat timing base shift SS        setup_wns=19.1 hold_wns=8.3
    pass  flat timing base shift FF        setup_wns=161.4 hold_wns=4.4
    FAIL  flat timing frr func SS          setup_wns=-15.3 hold_wns=8.3 setup_tns=-221.3
    pass  flat timing frr func FF          setup_wns=170.2 hold_wns=2.8
    pass  flat timing frr shift SS         setup_wns=19.1 hold_wns=8.3
    pass  flat timing frr shift FF         setup_wns=161.4 hold_wns=2.8
    pass  bench figures                    1.0000 and 0.9972 headers per cycle, 21 cycles idle latency

Flat timing
-----------

The boundary report that f9b252c adds gives the worst slack through each partition copy's inputs and outputs
(``build/checks/flat_base_func_SS_boundary.rpt`` and ``..._FF_boundary.rpt``), base revision::

    u_front  inputs   1085 pins  setup -20.0 to u_front/head_bytes[35]$_DFF_P_/D  hold 40.7 (SS)
    u_front  outputs   387 pins  setup 6.9 to head_bucket[1]$_DFF_P_/D  hold 8.3 (SS)
    u_front  inputs   1085 pins  setup 207.4  hold 6.3 to u_front/u_skid.spare_data[548]$_DFF_P_/D (FF)
    u_bank2  inputs    430 pins  setup -3.7 to u_bank2/scrub_bucket[0]$_SDFFCE_PN0P_/D (SS)
    u_bank3  inputs    430 pins  setup -5.2 to u_bank3/scrub_bucket[7]$_SDFFCE_PN0P_/D (SS)

and in the revision ``u_bank3 inputs ... setup -14.0 to u_bank3/_19324_/ENA`` and ``u_front inputs ... setup
-15.3``. A later front clock would mend the front's inputs at SS only by taking its outputs below zero at SS and its
header inputs below zero hold at FF, so no clock placement at the top mends the miss, and views with derated arcs
would only move it into the top's own sign-off. On the worst path each header input passes two ``HB4xp67`` hold
buffers of the front's own hold repair, 126.8 and 168.0 ps at SS against 44.0 and 61.3 ps at FF.

One attempt was made on the front, in a copy of the flow outside this run: the front's hold repair limited to the
low-threshold hold buffers (``set hold_buffer_cells {HB*_ASAP7_75t_L}`` in ``flow/settings/fpc_front.tcl``), whose
delay grows 1.78 times from FF to SS against 1.98 for the regular ones (``HB4xp67``, from the kit's Liberty). Hold
repair inserted 6,841 buffers where the base inserts 3,589, global routing ended with congestion (``GRT-0115``,
789 s against 25 s), and the first pass of the detailed route counted 63,373 violations at 70%, so the run was
stopped. The remaining fix is less hold padding on the header inputs, with their registers' clock branch nearer the
mean inside the front, and then the front and the top taken again; it was not attempted. The row stands in the
pending list.

Hand-off
--------

``make handoff`` wrote, for each revision, ``build/handoff/base/`` and ``build/handoff/frr/`` (nothing of it is
committed). The base folder, from commit d8621b4, holds::

    fpc_top.odb  fpc_top.gds  fpc_top.lef  fpc_top.v  fpc_top_power.v
    fpc_top_SS.lib  fpc_top_TT.lib  fpc_top_FF.lib  fpc_top_SS.spef  fpc_top_TT.spef  fpc_top_FF.spef
    fpc_top.func.sdc  fpc_top.shift.sdc  SHA256SUMS
    fpc_bank/   fpc_bank.lef .gds .v, fpc_bank_{SS,TT,FF}.lib, fpc_bank_{SS,TT,FF}.spef
    fpc_front/  fpc_front.lef .gds .v, fpc_front_{SS,TT,FF}.lib, fpc_front_{SS,TT,FF}.spef
    reports/    timing_{func,shift}_{SS,FF}.rpt, ports_func_{SS,FF}.tsv, readback_{SS,FF}.rpt, ir.rpt,
                flat/ (report, annotation, boundary and verdict of each mode and corner)

and the revision's folder the same files, with the revised bank's views and the revision's top and constraints. The
step times of the base, in seconds: Liberty 244 (SS), 220 (TT), 222 (FF); timing 119 and 127 (``func`` at SS and FF),
31 and 29 (``shift``); read-back 109 and 100; flat timing 105 to 114 a mode and corner; IR 4.

From the base's reports::

    Timing of fpc_top, mode func, corner SS, with extracted wires (fpc_top.func.sdc)
    Group                          Setup (ps)    Hold (ps)
    header inputs                         7.0         37.8
    result outputs                       72.3        105.6
    register inputs                    1805.7         13.2
    into u_front                          7.0         58.7
    out of u_front                       13.1         25.6
    inside the top                       16.1         16.5

    Read-back of fpc_top at SS
    Netlist, SPEF and functional constraints against the top's own report, within 0.1 ps
      1236 ports compared, 0 disagreements
    Abstract fpc_top.lef: 1238 signal pins, supplies VSS (GROUND, 58 shapes on M9), VDD (POWER, 57 shapes on M9)
      0 problems
    Liberty model fpc_top_SS.lib with the abstract against the top's own report, within 5.0 ps
      input:setup          +4.627 reg_wdata[9]
      output:setup         +0.001 reg_rdata[7]
      1236 ports compared, 0 disagreements

    fpc_top (sign-off run fpc_top, verdict PASS, ir check pass)
      drop/VSS: pass, 0.87229 % (at most 1.2), 6.11 mV at clkbuf_3_7__f_clk_core_regs (312.876, 108.54)
      drop/VDD: pass, 1.0713 % (at most 1.2), 7.5 mV at u_reorder.u_memory.u_macro (321.478, 34.272)

    FLAT revision=base mode=func corner=SS: FAIL (negative slack, see build/handoff/base/reports/flat/flat_base_func_SS.rpt)
    FLAT revision=base mode=func corner=FF: PASS
    FLAT revision=base mode=shift corner=SS: PASS
    FLAT revision=base mode=shift corner=FF: PASS

The models' minimum clock insertion of ``clk_core`` stands above their maximum at TT and FF (FF: 284.3 against
149.7 ps), as ``write_timing_model`` wrote it; the cause was not found, and the integration notes warn against using
those figures. The models also list VDD and VSS as input pins without arcs.

The revision's folder, from commit 49ccf23, reads the same at every port of the block::

    Timing of fpc_top, mode func, corner SS: header inputs 7.0 / 37.8, result outputs 72.3 / 105.6,
      into u_front 7.0 / 58.7, inside the top 16.1 / 16.5 (setup / hold, ps), as in the base
    Read-back of fpc_top at SS and FF: 1236 ports compared, 0 disagreements; abstract 0 problems
    Liberty model fpc_top_SS.lib: input:setup +4.627 reg_wdata[9], output:setup +0.001 reg_rdata[7]
    fpc_top (sign-off run fpc_top_frr, verdict PASS, ir check pass)
      drop/VDD: pass, 1.0713 % (at most 1.2), 7.5 mV at u_reorder.u_memory.u_macro (321.478, 34.272)
      drop/VSS: pass, 0.87214 % (at most 1.2), 6.11 mV at clkbuf_3_7__f_clk_core_regs (312.876, 108.54)
    FLAT revision=frr mode=func corner=SS: FAIL (negative slack, ...); func FF, shift SS and shift FF: PASS

and ``build/handoff/revisions.rpt``::

    fpc_top.lef: same outline, pins, supply pins and obstructions
    fpc_top_SS.lib: 3387 pins and arcs, 0 only in the base, 0 only in the fast-reroute revision, 0 of them apart from res_data[58]
    HANDOFF REVISIONS: PASS

Beyond that check, the 2,133 setup, hold and clock-to-output arcs of each corner's models are equal in both
revisions to the last digit; only the clock insertion figures differ (``clk_core`` at SS: 219.4 / 230.0 ps in the
base, 218.3 / 228.1 ps in the revision). Before the revision's top was taken from the database (commit 488f8b6), its
hand-off had read ``inside the top`` at +46.1 ps, 24 ps more setup at ``res_valid``, and other reference registers.
``make handoff-bad`` (commit bfd1ca5) passed: the read-back, IR, revision and flat-step checks each fail on their bad
input.

Not run or not met
------------------

- Flat timing in ``func`` at SS fails at both revisions and stands in the pending list.
- The run was interrupted and continued at later commits, as the table above gives; the release commit was not run
  again as one ``make signoff`` and ``make handoff`` from an empty ``build/``.
- The revision's own checks of its top ran at 488f8b6, whose netlist and SPEF equal 49ccf23's; its port skew across
  levels was taken again at 49ccf23 (38.6, 36.7, 38.7 and 37.7 ps at the banks, 22.0 ps at the front).
- The front with low-threshold hold buffers ran outside this run, in a copy of the flow, and is not committed.
