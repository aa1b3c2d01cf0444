Run route-24: the top's static drop at rail ends, its port skew at FF and its last setup at SS
===============================================================================================

Route-23's top ended SIGNOFF FAIL on two checks: ``ir`` (1.37% on VDD and 1.33% on VSS against 1.2%, at ``wire6988``)
and ``clocks`` (port skew 43.3 ps at FF against 41.65 ps, on 10 of the reorder memory's skid registers). This run
reads both causes on route-23's routed top, changes the edge stage and the close stage, and runs those stages again
on route-23's database.

It ran in one build folder, ``/var/cache/build-s33`` on this machine, with a checkout of commit 0137854 into which the
changed scripts of commits ea56f51, 10b01bf and 2c80e29 were copied as they were written. The bank, the front, the
revised bank and the top's stages up to the threshold swaps (``5_5_swap.odb``) are route-23's, copied in. The edge
stage, the close stage, the final stage, the GDS and the revision's top (``make eco-frr-top``) ran here, each
OpenROAD session at eight threads. It is not one ``make signoff`` of one commit.

Static drop at the rail ends
----------------------------

``wire6988`` (BUFx16f, on the register port's clock tree) stood at x = 305.5 um, the first site of the rows that
begin beside bank 1. The core grid's M5 straps stop at the partition, so the first strap of those rows is at
x = 309.8 (VSS) and 310.0 um (VDD), and the rails feed the cells left of it from one side only. Five strong buffers
sat in that stretch, 3.9 um from the strap: ``wire6959``, ``wire6962``, ``wire6988``, ``wire12496`` (BUFx16f) and two
BUFx12f ``delaybuf`` cells.

The edge stage (``flow/scripts/edge_fpc_top.tcl``) now finds, for every row, its first and last M5 strap of each
supply, and keeps the stretch of the row more than a quarter of the strap pitch (1.35 um) beyond them free of
buffers of drive 12 and more, as it did for the first three rows. A cell midway between two straps is fed over two
paths of half a pitch, as if over a quarter pitch. On this top that gives 18 zones: the rows' ends beside the banks,
the front and the reorder memory, and the core's right edge.

A first form of the stage held every cell other than the moved buffers in place. Buffers then landed wherever a
free site was: two BUFx12f clock buffers of a gated tree (``clkbuf_3_4_0__15902_`` and its neighbour) moved 13 um
into the channel above, that branch came 12 ps later at FF, and the dispatch registers below it missed hold at FF by
6.1 ps. The stage now lets the cells within 6 um of a zone shift too, and routes again the nets of every cell whose
place changed::

    Edge: 18 rail-end zones
    Edge: 51 strong buffers in the first three rows or at rail ends
    Edge: clkbuf_3_4_0__15902_ at (308.72, 85.59) um
    Edge: wire6988 at (308.72, 50.76) um
    Edge: 152 cells placed anew, 101 of them beside the zones
    Edge: 282 nets routed again
    [INFO DRT-0199]   Number of violations = 0.

Sign-off's ``ir`` on the result: 1.08% on VDD and 0.94% on VSS, against 1.2%.

Port skew at FF and setup at SS on the result registers
-------------------------------------------------------

The reorder memory's registers hang on long clock wires from the spine (for example 66 ps of wire from ``wire6986``
to ``clkbuf_leaf_95_clk_core_regs`` at both corners). The wire's delay stays at FF while the cells' shrinks, so the
same registers stand near the port registers' mean at SS (``res_data[49]``: 567.0 ps against a mean of 569.0 ps) and
34 to 43 ps after it at FF. The paths from ``res_ready`` into these registers meet setup at SS only while their clock
comes that late at SS. The clock ports stage had already taken every leaf of them to SLVT.

The close stage (``flow/scripts/close_fpc_top.tcl``) now has three passes after the extraction:

- At FF, ``flow/scripts/clock_ports_fpc_top.tcl`` runs again on the final wires. Where a port register still stands
  beyond the bar and its leaf is at SLVT, the driver above the leaf steps instead, and then the one above that,
  while no port register below it crosses the bar on the other side and the worst hold at FF stays. It writes each
  register's offset and input hold slack at FF, the FF delay of each slower step of the port leaves' drivers, and the
  FF hold endpoints under 4 ps.
- At SS, for each endpoint under 3 ps of setup, the driver of its register's clock leaf (or one of the two above it)
  steps to a slower threshold while the endpoint gains, no path falls under the margins at SS, and the FF delay of
  the step fits the room the FF pass left (the bar less 1.5 ps for each port register below it, and the hold slack at
  FF less 4 ps for every register below it). A slower step adds about twice as much at SS as at FF.
- Then hold buffers at the FF endpoints with room at SS, and the stage's SS hold buffers and buffer sizing as before.

Its log on this top::

    Port registers at FF: clkbuf_4_13__f_clk_core_regs to BUFx12f_ASAP7_75t_SL above clkbuf_leaf_51_clk_core_regs, worst of its 28 port registers now 40.8 ps from the mean
    Port registers at FF: clkbuf_3_6_0_clk_core_regs to BUFx12f_ASAP7_75t_SL above clkbuf_leaf_51_clk_core_regs, worst of its 72 port registers now 39.5 ps from the mean
    Close before: SS setup -4.8 ps (TNS -7.7 ps), hold -3.3 ps
    Close: clkbuf_leaf_110_clk_core_regs from BUFx8_ASAP7_75t_L to BUFx8_ASAP7_75t_R, 9 registers 13.2 ps later at SS and 6.7 at FF, setup at res_data[28]$_DFFE_PP_/D from -4.8 to 7.5 ps
    Close: clkbuf_leaf_95_clk_core_regs kept as BUFx8_ASAP7_75t_SL for res_data[49]$_DFFE_PP_/D (adds 14.1 ps at SS and 6.0 at FF, room 5.9 ps, slack 0.5 to 13.4 ps)
    Close: close_ff_hold_0 at table_clear$_DFF_P_/SI, hold 0.4 ps at FF, setup 542.2 ps at SS
    Close: rebuffer8195 from BUFx4f_ASAP7_75t_SL to BUFx6f_ASAP7_75t_SL, setup at res_data[18]$_DFFE_PP_/D from 2.7 to 4.1 ps
    Close sized: SS setup 2.3 ps (TNS 0.0 ps), hold -12.2 ps
    Close: 12 cells changed or added, 23 nets routed again

The session's hold figure after the inserted buffers is read before they are placed; the final report reads it
again.

.. list-table::
   :header-rows: 1

   * - Top, final report
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - route-23, after the close stage
     - +0.35 ps
     - +4.54 ps
     - +115.6 ps
     - +1.67 ps
   * - route-24, first form of the edge stage, close stage without the new passes' room file
     - -11.08 ps
     - +4.67 ps
     - +116.6 ps
     - -6.09 ps
   * - route-24
     - +1.00 ps
     - +4.67 ps
     - +115.7 ps
     - +4.30 ps

A form of the close stage's FF pass without the edge change, on route-23's edge database, took the reorder leaves'
drivers to SLVT and left the FF offsets at 40.4 ps, but setup at SS at -2.8 ps after sizing: speeding a branch cuts
its SS delay more than its FF delay, so on those wires no threshold meets both. The new edge stage routed the long
clock nets to the reorder memory again, and their wire delay fell (by up to 18.7 ps in the first form), which left
room at FF for the slower step at SS.

Sign-off
--------

Both tops ran a recording run (``--record``) first, which wrote their figures into ``runs/signoff.csv`` (commit
2ee0806), and then a run with the release bars on the same layouts. The partitions' runs are route-23's (commit
b9c8443), whose layouts are unchanged.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Run
     - Verdict
   * - ``fpc_top``
     - ``--record``
     - SIGNOFF FAIL, 27 passed: ``ir`` and ``clocks`` pass every item but the pending rows that named their route-23
       misses ("nothing fails under the pending row ...: remove the row"), which commit 2ee0806 removes
   * - ``fpc_top``
     - ``--release``
     - SIGNOFF PASS, 30 passed
   * - ``fpc_top_frr``
     - ``--record``
     - SIGNOFF FAIL, 27 passed: the same two pending rows and the row that asked for this record; ``levels`` open
   * - ``fpc_top_frr``
     - ``--release``
     - SIGNOFF FAIL on ``levels`` alone (the revised bank's own run fails, design review C17), 30 passed

The base top's figures in sign-off::

    func SS  setup +1.0 ps   hold +4.7 ps        shift SS  setup +4.80 ns  hold +4.7 ps
    func TT  setup +89.6 ps  hold +9.2 ps        shift TT  setup +6.07 ns  hold +9.2 ps
    func FF  setup +116.2 ps hold +4.3 ps        shift FF  setup +6.66 ns  hold +4.3 ps
    ir_drop_pct 1.08 (VDD; VSS 0.94)    port_skew_ns 0.0390    clock_skew_ns 0.0609    clock_slew_ps 48.8
    power_mw 411.93    cell_area_um2 4429.7    wire_length_um 3.0711e+05

The revision's top has the same timing figures and 412.18 mW.

Own checks
----------

The project's own checks (the part of ``scripts/signoff.sh`` after the builds) ran on these layouts; 23 passed and 2
failed (the bench figures check ran last, by hand, on the release runs' folders).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift, base and revision
     - pass; top chains 0 to 7 hold 3,350 to 3,356 flip-flops, chain 8 61
   * - mutant proofs and bank reset proofs (both revisions), four-state simulation
     - pass
   * - targets of the bank, front and top
     - pass; SLVT 3.6% (4,711 of 129,485 cells), top 6.7%; port skew across levels 37.9, 34.1, 36.6 and 34.0 ps at
       the banks, 34.7 ps at the front
   * - targets of the revision's top
     - fail: bank 0 at 41.8 ps across levels (41.65 ps)
   * - compare-stage slack
     - pass, +76.4 ps
   * - clock wires of the revision
     - fail: ``_10734__region_1`` and ``delaynet_14_clk_core`` routed again (design review C17)
   * - flat timing, base and revision, ``func`` and ``shift``, SS and FF
     - pass; ``func`` at SS +1.5 ps in the base and +2.1 ps in the revision (``res_ready`` to ``res_data[24]``),
       where route-23 read -1.3 and -0.9 ps
   * - bench figures
     - pass: 1.0000 headers per cycle at the reset values and at WINDOW_SHIFT 0, reverse 0.9972, idle latency 21

Hand-off read-back
------------------

Route-23's hand-off on the new top had failed its read-back at SS for both revisions::

    Liberty model fpc_top_SS.lib with the abstract against the top's own report, within 5.0 ps
    1236 ports compared, 2 disagreements
      reg_addr[5] setup: 1988.215 ps against 1978.429 ps (+9.786)
      reg_addr[7] setup: 2007.741 ps against 1999.737 ps (+8.004)

(and at FF three disagreements, the third ``reg_addr[5]`` hold at -5.7 ps). The derated session took the arrival at
each input's first cell out of its setup and hold arcs: at SS ``reg_addr[5]`` reaches ``hold12708/A`` at 50.3 ps over
57 um of M2 with the 5% derate, while the chip's session, which the read-back copies, adds back the specification's
BUFx2 into the model pin's 12.0 fF alone, 40.5 ps. The difference, 9.8 ps, is the disagreement. In route-22's layout
the first cells of these bits stood 26.5 um in on M4, within the 5 ps. Commit 2c80e29 takes out only the lumped
driver's delay without derates; on route-23's layouts the base revision's read-back then passed at SS and FF with 0
disagreements, and failed as before with the earlier script.

``make -j4 handoff`` of commit 2ee0806 then ran on this run's layouts in 22 minutes (two threads a session) and
ended without error. Both revisions' read-backs pass at SS and FF (1236 ports, 0 disagreements each, 0 problems in
the abstract), the flat timing of the handed-off netlists and SPEF passes in both modes at SS and FF, and
``HANDOFF REVISIONS: PASS`` (3,387 pins and arcs at FF, none apart between the revisions but ``res_data[58]``). The
integration notes take their clock and drop figures from it.

The revised bank's misses (design review C17)
---------------------------------------------

Route-23's revised bank was read again, and a trial of a change ran up to its detailed route:

- Four of the five M2 shorts that sign-off finds are in the patched database before any route. Three XOR2x1 cells
  of the patch (``frr_difference_0_41``, ``0_30``, ``0_27``/``1_27``), whose A and B pins lie on M2, stand under M2
  stubs of clock leaves that the ECO holds fixed. Both shapes are fixed, so the router never lists them; they are
  absent from ``5_route_drc.rpt``, and ``check_drc`` finds them in the patched, routed and final databases. The fifth,
  ``slew_net_9`` against ``clknet_0__10731__region_6``, comes from the routed ECO.
- The pins over the slew limit sit on three nets whose repeaters the routed ECO added and then routed 3 to 4 times
  their pins' span (``slew_net_21``: 257 um of wire for 62.7 um); ``_17763_/B`` got no repeater ("no place off the
  macros").
- A trial patch with XOR2x2 (pins on M1) for the 88 ``frr_difference_*`` cells, the cells with pins above M1 kept
  out of the patch's repair, and a check that stops the patch where a new cell's shapes touch a kept clock wire found
  no such short before the route. Its detailed route ended at 22 violations, and its third route released two clock
  nets and left them without wire; the routed ECO, sign-off and the clock-wire report of make were not run. The
  change is not in the tree.

Not run
-------

- No ``make signoff`` of one commit from an empty build folder: the partitions, the revised bank and the top's stages
  up to the threshold swaps are route-23's.
- No new layout of the revised bank: its sign-off run is route-23's (SIGNOFF FAIL on ``routing``, ``lvs`` and
  ``electrical``), and the trial above stopped before its routed ECO.
- The edge and close stages were not run from a placed database: a clean build would place, route and repair the top
  as route-23 did (its inputs to those stages are unchanged) and then run these stages on that database.
