Run route-2: first routed bank and front
========================================

The bank and the front went from synthesis to GDS at eight threads, with the RTL of commit 71c9d4b and the flow as
changed in this run. The front reached GDS, its views and a full sign-off run. The bank reached GDS and views, and its
final timing decided the next run.

Changes before the run
----------------------

- The compare stage of the bank registers its count flags apart from ``keep`` (commit 71c9d4b). At placement the
  stage has +72.8 ps on a 93.42 um core and +29.1 ps on the final 92.88 um core, so the stage's slack moves by about
  40 ps with placement alone.
- The bank's core height goes to the nearest pair of rows for 52%, which gives 92.88 um and a start of 52.0%.
- A partial blockage at 50% density covers the 6 um strip above the rate macros between the inner pin channels during
  global placement, against the congestion of run route-1.
- The tree and setup repair see SS alone and hold repair FF alone. With both corners in one session OpenSTA gave the
  registers behind a clock gate the slow corner's latency up to the gate at FF too, for example 292 ps in place of
  214 ps at a queue entry, and hold repair padded paths that had no miss.
- The final timing report is written once per corner.

Bank
----

Global routing ends without congestion in 432 s, against about 25 minutes and 78 congested cells in run route-1, so
the blockage settled the middle column. Detailed routing took 34 minutes and ends clean::

   [INFO DRT-0199]   Number of violations = 0.

Timing, with the flow's extraction:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS (ps)
   * - placement
     - +29.1
     - -9.8 (ideal clocks)
   * - after the tree, SS
     - +5.9
     - -105.6 at SS before hold repair
   * - after hold repair, FF
     - not read
     - +9.7 at FF
   * - global route, after repair
     - -93.3
     - -108.3 at SS
   * - final, extracted
     - -62.2 (TNS -257.8)
     - -67.9 at SS, -98.7 at FF

The misses come from the clock tree, not from the logic. The six queue entries hold 2,400 of the bank's 3,924
flip-flops and do not fit in the 8.88 um band, so every gated branch of the tree spans the whole outline. One branch
net runs from the middle of the bank to ten leaf buffers in a column along the right pin channel, and global routing
takes it as a staircase of M4 and M5 segments with a via at each step. Its last leaf buffer then takes 197 ps, and the
launch clock of ``operation_window`` arrives at 515 ps against 303 ps at the compare register::

   197.1  513.5 ^ clkbuf_leaf_53__10731_/Y (BUFx8_ASAP7_75t_L)
     1.1  514.6 ^ operation_window[3]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_SL)
   ...
         -45.5   slack (VIOLATED)     u_compare_way0.way_restart

The flip-flop arrivals at SS spread from 350 to 575 ps at global route, against 320 to 390 ps on the placement
estimate after the tree.

A trial of the tree from the same placement with sink clusters of at most 30 um, repeaters every 30 um, level
balancing and a non-default rule on every clock net (``-apply_ndr full``) gave arrivals of 325 to 500 ps at global
route, with 27 flip-flops above 475 ps where the flow's tree had 241. A bank run with these settings then spent over
25 minutes in the incremental global route after repair, in the same loop as the top below, and was stopped. The next
bank run keeps the clusters, repeaters and level balancing, and no clock net has a non-default rule.

A first repair on the extracted wires (a route-repair stage at SS) moved the worst setup from -49.4 to -36.2 ps before
it was stopped for the next run; its hold step did not run.

Front
-----

The tree and hold repair added 3,589 hold buffers, most of them on scan paths, which the flow repairs with
``scan_en`` free. Global routing takes 26 s, detailed routing 29 minutes to no violation, and the flow's final report
reads -2.0 ps of setup at SS and -2.4 ps of hold at FF.

``signoff run signoff/fpc_front.toml`` (SIGNOFF FAIL) passes 22 checks, bench, gatesim, mutants, coverage, equiv,
rtl, crossings, clocks, drc, lvs and routing among them, and fails these:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause and action
   * - structure
     - 96 unread inputs
     - ``hdr_data`` bytes 0 to 11 carry the MAC addresses, which the parser does not read. They are now listed under
       ``[[allow]]`` with that reason.
   * - slack
     - setup -2.0 ps at SS, hold -2.4 ps at FF (func and shift)
     - A route-repair stage on the extracted wires was tried next and withdrawn (run route-3). Open.
   * - electrical
     - 53 pins over the 320 ps slew limit at SS, worst 368 ps; five ports (``key_ready``, four ``scan_out``) meet
       logic with no buffer
     - ``repair_design`` at global route now keeps a 20% slew and capacitance margin. Port buffers stopped OpenROAD
       in ``insert_buffer`` (run route-3) and stay open.
   * - ir
     - VSS 1.11%, VDD 1.02% against 0.8%
     - The worst drop lies between the top M6 strap (y = 45.5 um) and the core's upper edge (54 um). The M6 straps go
       from a 10.8 um to a 5.4 um pitch in both partitions.
   * - record
     - no row in runs/signoff.csv
     - The next full run is made with ``--record``.

Figures of this sign-off run: clock latency 243 ps and skew 51 ps at SS, port skew 20 ps, power 22.4 mW on the
sustained workload, wire length 177,540 um, cell area 3,553 um2, final utilization 66.2%, 0 DRC markers.

Top
---

The top was built from the final views of this bank and front (build folder ``top1``). After the tree the worst setup
at SS was -119.5 ps, in three groups:

- ``res_ready`` into the enables of the clock gates of the result skid and output registers (-120 ps). The input
  arrives 415 ps into the cycle, and a gate's enable must settle before the gate's own clock, which runs about 130 ps
  ahead of its registers.
- ``hdr_data`` into the front (-94 ps) and ``op_valid`` into the banks (-85 ps). The tree brought every partition's
  clock pin to about 300 ps and the top's flip-flops to about 830 ps, so the partitions' own registers ran 180 ps
  (bank) and 300 ps (front) ahead of the top registers facing them. The cross-level check of ``check_targets.tcl``
  fails for all five partitions on this database.

Global routing then ran for 37 minutes without an end. A stack trace showed FastRoute in its extra iterations, and a
short run printed ``[WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_...`` followed by a new
start of the iterations, once for every clock root net with the tree builder's default non-default rule. The run was
stopped.

For the next run:

- The result skid and output registers of the top keep a data-path enable (``clock_gate_free_registers``).
- After the tree, a chain of buffers in front of each partition's clock pin moves the middle of the partition's tree
  (between the view's shortest and longest clock paths) to the median arrival of the top's flip-flops. On this
  placement it added 6 to 8 buffers at each bank and 4 at the front.
- No clock net gets a non-default rule, and the routing stages clear any that remain.

Not checked in this run
-----------------------

The bank's sign-off run, the repaired front, and flat timing. The layout picture is the bank's final database.

.. image:: images/bank_route2.png
