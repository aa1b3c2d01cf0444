Run route-21: the time register at dispatch, scan_en in the shift mode, and clock wires kept by the revision's ECO
=============================================================================================================

This run lays out the block again after five changes: the top's time register takes each header's timestamp at
dispatch, the shift mode times ``scan_en``, the fast-reroute bank's ECO keeps the base's clock wires, ``make signoff``
counts a failed sign-off run as a failure, and CI builds and tests the revision's sources. It ran in one build folder
on a machine whose cache was empty, at commits 5853fbc to f040d93, each OpenROAD session at its pinned thread count
(eight for the bank and the top, six for the front, seven for the revision's detailed route). It is not a clean
``make signoff`` of one commit: stages were started by hand as their inputs became final, and the bank and the front
were built before the routed repair and the swap stage changed (see below).

Fault before the mend
---------------------

Each change was first shown to matter on the earlier files.

- The time register. ``test=held_quiet`` holds ``res_ready`` low while 70 second packets arrive (67 dispatched, 3
  waiting at dispatch), leaves the link quiet for 416,000 cycles, sends one more header and raises ``res_ready``
  70,000 cycles later. With the earlier ``rtl/fpc_top.sv``::

      ERROR ... held_quiet: held header 68 of 70 (waited at dispatch) got NEW ... expected MATCH in way 0 with opposite 19344b00000
      BENCH FAIL result of header 147 (quiet flow 67 reverse ...) (6 errors)

  With the new one it passes, at every seed tried (1 to 7), in both revisions' benches.
- ``scan_en``. With the earlier shift constraints, ``report_checks -from [get_ports scan_en]`` on the routed front
  finds ``No paths found``; with the new ones it reaches the SE pins (5,130 in the front), and the shift mode's sign-off
  times them.
- ``make signoff``'s verdicts. With a stub ``signoff`` that prints SIGNOFF FAIL and exits 1, the earlier functions of
  ``scripts/signoff.sh`` ended ``0 passed, 0 failed`` with exit 0; the new ones end ``0 passed, 1 failed`` with exit 1.
- CI and the revision. One comment added to a line of ``tb/fpc_tb.sv`` that ``eco/frr/tb.patch`` uses as context
  makes ``make eco-frr-src`` stop (``1 out of 10 hunks FAILED``, exit 2). The earlier ``scripts/ci.sh`` never ran that
  target; the new one does, and runs the revision's bench.
- Clock wires. ``tests/clock_wires_bad.sh`` shows ``scripts/check_clock_wires.tcl`` passing the base bank against
  itself (952 nets identical) and failing a copy with a 1 um segment added to one clock net, a copy with one clock
  net's wire removed, a missing database, a patch report without its CLOCK LEAVES section and an unparsable leaf line.

Bank and front
--------------

The bank and the front were built from their floorplans. Their GDS equals release-1.1's byte for byte
(``669c5f97ec8e22dd`` and ``6583c91b0749e4ab``, the first 16 hex digits of SHA-256), so every layout figure of theirs
is release-1.1's. Their release runs first failed only the ``record`` check, because the shift mode now times more
endpoints (bank 22,151 against 18,040, front 26,408 against 21,278) with one exception fewer. ``signoff run --record
--only timing`` renewed those figures, and the release runs then ended::

    SIGNOFF PASS fpc_front: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS fpc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The routed repair (``flow/scripts/repair_routed.tcl``) and the swap stage (``flow/scripts/swap_routed.tcl``) changed
after these two levels were built. Neither change applies to them: the farthest delay-buffer sink from its group's
centre is 33.3 um in the bank's repaired database, under the new 50 um limit, the front has no delay buffer, and
neither level has a hold miss at FF for the new swap passes. A clean build will show it.

Top
---

The top was built from its floorplan on the new RTL and then made again from the stage that each fix changed. Its
sign-off runs found, in order:

.. list-table::
   :header-rows: 1

   * - Build
     - Sign-off failure
     - Cause and fix
   * - first
     - clock slew in the shift mode at TT, 152.0 ps at ``request_wdata[13]/CLK`` (at most 60)
     - The last flip-flop of chain 8 stands at ``scan_out[8]`` on the left edge, 160 um from the rest of its leaf, and
       the routed repair put one delay buffer at the centre of that leaf's early registers. A register more than 50 um
       from the centre of the others now gets a delay buffer of its own (from the routed repair).
   * - second
     - hold at FF, ``res_ready`` to ``res_data[18]``, -0.78 ps in both modes
     - The routed ECO found no hold buffer within its setup guard (RSZ-0064). New swap passes give the path's cells,
       from the register back, the next slower threshold until it keeps 5 ps at FF, and keep each only while its
       outputs keep positive setup at SS: six cells went from SL to L (from the swap stage).
   * - second
     - setup in the shift mode, ``scan_en`` to ``reg_rdata[26]/SE``, -2.36 ns at SS (62 endpoints); removal at the
       reset synchronizers, -17.6 ps at SS
     - ``scan_en``, timed from ``clk_core``, reaches chain 8 on ``clk_reg`` under the register crossing's 833 ps bound.
       False paths through ``scan_en`` between the clocks left those crossings without a bound (the ``constrained``
       check), and no bound under the limits' 833 ps holds, since the tree reaches chain 8 in about 2.4 ns at SS. The
       shift mode now holds the SE pins of chain 8 and of its clock gate at 1 and times ``scan_en`` into every
       ``clk_core`` scan flip-flop and clock gate; the synchronizers, which the shift mode bypasses, go without a
       removal check, and the test program holds both resets high for the whole test.
   * - second
     - 574 unlisted crossings from the reset ports in the shift mode
     - With the D inputs live, ``scan_mode`` takes the resets to the synchronous resets behind them as data. One
       ``[[crossing]]`` of scheme ``other`` for the shift mode lists them.
   * - third (own check)
     - flat timing, hold at SS -1.7 ps from the front's ``key_timestamp[31]`` into ``u_skid.entry1[41]``
     - The top's view reads these paths up to 20 ps better than flat timing. The routed ECO's hold buffers behind
       partition outputs now go to endpoints under 25 ps (from the routed ECO).

The last build's sign-off (``signoff run --record``, so ``record`` is written, not compared)::

    SIGNOFF PASS fpc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1.1
     - route-21
   * - setup at SS (``func``)
     - +11.9 ps
     - +10.1 ps
   * - hold at SS / FF
     - +11.3 / +4.5 ps
     - +12.0 / +0.4 ps
   * - port skew at SS, ``clk_core`` / ``clk_reg``
     - 37.7 ps / not quoted
     - 33.3 / 32.3 ps
   * - clock slew at TT
     - 41.0 ps
     - 43.5 ps
   * - static drop VDD / VSS
     - 1.07 / 0.875%
     - 1.07 / 0.84%
   * - power on the workload
     - 405.2 mW
     - 405.3 mW
   * - cell area (sign-off's figure)
     - 4,002.6 um2
     - 3,932.6 um2
   * - timed endpoints, exceptions
     - 28,130, 18
     - 33,819, 17

Hold at FF keeps only 0.4 ps, on ``res_ready`` to ``res_data[18]``, after the six slower cells; the swap pass aims at
5 ps only for paths that miss. The shift mode's setup is +81.2 ps at SS, on the register crossing's 833 ps bound.

.. image:: images/top_route21.png
   :alt: The top of run route-21 after detailed routing, the routed ECO and the swap stage


Fast-reroute revision
---------------------

The revised bank's ECO ran with the clock wires kept: the patch (258 s) and the guides (956 s, 952 clock nets keep
their wires, 254,369 guides, 56 base nets keep their own guides) at eight threads, then the detailed route at seven.
Its violations by pass, the same as in a first try at six threads for the earlier stages::

    17,876  2,933  2,044  856  522  386  286  214  196  189  174  ...

The first try, with one route of up to 64 passes, went on to 143, 140, 96, 35, 30 and 30 at passes 11 to 16, then
409 at pass 17, down to 28, and 580 at pass 25, where it was stopped. With clock nets fixed, the router turns its
rip-up-all passes (17, 25 and every eighth after) into incremental passes that rip up every net that had no wire at
the start and keep the worse result (``FlexDRWorker::end`` has no guard for that mode). The route now stops after
pass 15, and a second route, in which every net has wires, repairs the rest. The first route ended at pass 15 with 30 violations, and the
second stood at 32 after 15 more passes (60, 56, 42, 37, 33 on the way) when this run stopped, so the revised bank, its clock-wire check on the real ECO, the revision's top and both
revision sign-offs were not run on the current scripts.


Own checks
----------

The own checks of ``make signoff`` for the base revision were run one by one with the same commands, on the final
databases (``build/checks``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift simulation (base)
     - PASS, every chain of the three final netlists (chain 8: 61 flip-flops)
   * - mutant proofs, bank reset proof, four-state simulation (``rtl/``)
     - PASS
   * - targets ``fpc_bank``, ``fpc_front``, ``fpc_top``
     - PASS; SLVT 3.0% over all levels (3,744 of 125,601 cells), top 3.9%; channels 10.02 um; port skew across levels
       34.3, 34.5, 34.1 and 34.7 ps at the banks and 31.8 ps at the front (limit 41.65)
   * - compare-stage slack
     - PASS (bank unchanged from release-1.1)
   * - flat timing, base, ``func`` SS / FF
     - PASS, setup +4.0 / +171.5 ps, hold +5.1 / +4.4 ps
   * - flat timing, base, ``shift`` SS / FF
     - PASS, setup +81.2 / +392.0 ps, hold +5.1 / +4.4 ps

Flat timing first read hold at SS 1.7 ps short (see the table above); the figures here are after the routed ECO's
larger margin behind partition outputs. Two earlier flat sessions in the shift mode, on the constraints that asked
clock gates for their clocks, stopped on an OpenSTA assertion (``std::vector`` index in ``sta::TableBlock<Edge>``,
exit 134). With chain 8 found from the netlist, the four sessions ended normally; the cause inside OpenSTA was not
traced.


What was not run
----------------

- A clean ``make signoff`` (and ``make handoff``) of one commit. The bank and the front here were built before the
  routed repair and the swap stage changed, and the top was made again from the stage that each fix changed.
- The fast-reroute revision to the end (see above), its sign-offs, its flat timing, scan shift, targets and the
  clock-wire check on the real ECO.
- A release run of ``fpc_top``: its sign-off here ran with ``--record``, which judges every check but ``record`` and
  writes the figures that a release run compares.
- ``make handoff`` on these layouts.

