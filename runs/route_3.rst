Run route-3: bank and front to sign-off, top to global route
============================================================

The bank and front were rebuilt from their placed databases with the flow of commit bf50c79, and the top from the
bank's and front's views, at eight threads. This run decided the clock settings of all three levels and withdrew three
changes that broke the tools. It holds the bank's first sign-off run and the front's second.

Changes that held
-----------------

- No clock net gets a non-default rule (``-apply_ndr none``), and the routing stages clear any rule left. With the
  tree builder's default rule on the root nets, FastRoute printed ``[WARNING GRT-0273] Disabled NDR (to reduce
  congestion) for net: clknet_0_...`` and started its extra iterations again, once for every such net, which held the
  top's global route for 37 minutes and the bank's incremental route for 25.
- The bank's tree takes sink clusters of at most 30 um, repeaters every 30 um and level balancing.
- M6 straps every 5.4 um in both partitions.
- At the top, the result skid and output registers keep a data-path enable, so ``res_ready`` no longer feeds a clock
  gate's enable (192 flip-flops, three gates fewer).
- At the top, a chain of buffers in front of each partition's clock pin brings the middle of the partition's tree to
  the median arrival of the top's flip-flops. After the tree the top's worst setup is -3.4 ps at SS in the first top
  of this run and -11.2 ps in the last, against -119.5 ps in run route-2::

     Partition clocks: 5657 top flip-flops, median arrival 770.0 ps
     Partition clocks: u_bank0 pin 298.2 -> 462.0 ps, tree middle 318.7 ps, 6 buffers
     Partition clocks: u_front pin 484.6 -> 572.5 ps, tree middle 196.2 ps, 3 buffers

- The top's hold buffers get a legalizer reach of 100 x 60 um. With the default 27 um the legalizer left 160 of 4,272
  hold buffers unplaced (``[ERROR DPL-0036] Detailed placement failed``).
- The top's global route takes 5 congestion iterations and its detailed route 20. With 50 the global route had not
  ended after an hour. A single iteration ends in four minutes with 2,323 congested cells, most of them at the corridor
  between bank 1 and the front (x 280 to 320 um, y 80 to 130 um) and at the spine's right end.

Changes that were withdrawn
---------------------------

- A repair stage on the extracted wires of the routed database (setup at SS, hold at FF, each followed by an
  incremental global and detailed route). On the front the detailed router reported ``Error: checkConnectivity
  break, net key_stack[2]`` for 2,733 nets and stopped with a segmentation fault.
- Buffers on ports that meet logic directly, inserted with ``insert_buffer -net`` at global route. OpenROAD stopped
  with a floating point exception in ``rsz::Resizer::insertBufferAfterDriver`` at the front and the top.
- A hold margin of 20 ps. Hold repair then put HB4xp67 cells on long input nets of the front, and global route read
  -449.7 ps behind a 617 ps slew::

     1    5.2  130.7  136.1  791.0 ^ hold1863/Y (HB4xp67_ASAP7_75t_R)
     2   25.9  616.9  365.7 1156.7 ^ hold972/Y (HB4xp67_ASAP7_75t_R)

Bank
----

Global routing ends without congestion, after 29 minutes with repair; detailed routing takes 12 minutes to no
violation. The new tree did not help: after repair at global route the worst setup was -109.6 ps (-23.2 ps in a
first attempt of this run with the earlier global-route script), and the extracted result is worse than run route-2.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-2 (flow's extraction)
     - route-3 (sign-off)
   * - setup WNS at SS
     - -62.2 ps
     - -135.0 ps (14 endpoints, TNS -510 ps)
   * - hold WNS at SS / FF
     - -67.9 / -98.7 ps
     - -78.1 / -90.7 ps (484 endpoints at FF)
   * - clock latency / skew at SS
     - not measured
     - 425 / 172 ps, port skew 73 ps against 41.65 ps

The worst path shows the same cause as run route-2, a leaf buffer of a gated branch that takes 165 ps::

   164.7  509.0 ^ clkbuf_leaf_11__10731_/Y (BUFx8_ASAP7_75t_L)
     1.5  510.5 ^ address_low_data[59]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_R)
   ...
          -135.0   slack (VIOLATED)     res_data[5]

Smaller clusters and repeaters do not reach the cause, which is that every gated branch spans the whole bank. The
next step is in the floorplan and the gating: keep the read registers of each way beside their own clock gate, or
split each wide gate into regional copies before the tree, and give the queue entries room in the band.

``signoff run signoff/fpc_bank.toml`` (SIGNOFF FAIL) passes 23 checks, among them bench, coverage, mutants (29/30,
20/20), gatesim, equiv, rtl, structure, crossings, routing, drc and lvs, and fails slack, clocks, electrical (83 pins
over the slew limit, worst 623 ps; 8 ports without a buffer, before port buffers moved to placement) and ir (VDD
1.15%, VSS 0.97% at the clock buffers of the middle column). Power on the sustained workload is 86.6 mW, of which
81.0 mW is the macros'. The layout picture above this README is this database.

Front
-----

Global routing takes 21 s, detailed routing 12 minutes to no violation. ``signoff run signoff/fpc_front.toml``
(SIGNOFF FAIL) passes 24 checks, ir at 0.60% among them, and fails only these:

- slack: setup -1.7 ps at SS on one endpoint (``hdr_data[1010]`` into ``head_bytes``), hold -4.8 ps at FF on three.
- electrical: 38 pins over the 320 ps slew limit at SS, worst 336 ps, and five ports without a buffer.

Clock latency 256 ps, skew 48 ps and port skew 18 ps at SS; power 22.5 mW; 22,041 cells; wire length 177,618 um.
A rebuild with port buffers at placement and margins of 15 ps (hold) and 20 ps (setup) reached -489.0 ps at global
route after repair and was stopped before detailed routing. Hold repair had put a hold buffer between an input port
and its new port buffer, and the buffer then drove the long net to the port buffer::

   1   32.5  787.2  357.3 1012.3 ^ hold3184/Y (HB4xp67_ASAP7_75t_R)
   1   22.9  202.6  325.5 1337.8 ^ input1090/Y (BUFx2_ASAP7_75t_R)

The front's margins are back at 10 ps. The port buffers stay in the flow and have not been run to the end.

Top
---

A first top from the route-2 views of the bank and the route-3 views of the front ended global routing with
congestion (``[WARNING GRT-0115] Global routing finished with congestion``) and -354.8 ps before repair, and its
incremental route after repair was still searching after 80 minutes. With ``-allow_congestion`` on that incremental
route, and the top rebuilt from synthesis with the route-3 views of both partitions (commit 6bf0639, port buffers off at
the top), the stage ends in 242 s:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS (ps)
   * - after the tree and the partition delay chains
     - -11.2
     - -109.7 at SS before hold repair
   * - after hold repair at FF (4,144 hold buffers)
     - +72.6 at FF
     - +9.7 at FF
   * - global route, before and after repair
     - -337.6, then -124.9 (TNS -42,033)
     - -41.0 at SS

The remaining misses after repair are ``hdr_data`` into the front (-124.9 ps) and ``res_ready`` into the result skid
and output registers (-114.7 ps), both across the congested corridor and the spine's right end. The congestion report
holds 20,000 entries, the most that it writes. Detailed routing then stopped in its first iteration at the result
pins on the bottom edge::

   Failed to find a path between pin res_data[45] and source aps:
   [ERROR DRT-0255] Maze Route cannot find path of net res_data[45] in worker of routeBox ( 367080 0 ) ( 371070 3990 ).

The pins of ``res_data`` sit in the bottom 4 um of the die, under the result stage, and the router found no access
path to two of them. So the top has no routed database, GDS or sign-off run yet, and flat timing and the full-chain
scan simulation could not run.

The top's floorplan needs more room where the front's key port, the header control ports, the result stage and the
reorder logic meet. That is the next work at the top, with a wider corridor and a spine that is not sized for 50%
of the top's own cells alone, now that hold buffers add about 4,100 cells to its 18,000.

Own checks
----------

- ``scripts/scan_shift_sim.sh`` on the final netlists of the bank and the front: every chain shifts through in its
  length (bank 490 to 491, front 640 to 641 flip-flops).
- ``scripts/check_targets.tcl`` on both final databases passes: start 52.0% and 53.9%, final 68.1% and 65.8% of the
  core less macros, SLVT 2.8% and 2.1%.
- Flat timing, the top's targets and the full-chain scan simulation need the routed top and did not run.

Surviving mutants
-----------------

The mutant check passes at every level, and three of the drawn mutants survive the bench. None is removed by a
design change:

- ``rtl/fpc_bank_operation.sv`` line 60 (bank), bit 15 of ``issue_stack`` inverted. By reasoning it cannot be seen at
  the ports: no operation issues in the cycle after an issue, so the bit is rewritten before ``operation_stack`` copies
  it. Not proved.
- ``rtl/fpc_front.sv`` line 72 (top), the front advancing on ``key_ready`` alone. Results and order stay correct, and
  only the packing of headers inside the front while ``key_ready`` is low changes. The specification gives no figure
  for that, so the bench has no test that catches it. This is a weakness of the bench.
- ``rtl/fpc_top_dispatch.sv`` line 144 (top), ``op_valid`` not cleared by reset. By reasoning it cannot be seen: the
  partition reset is registered one cycle later, so the bank is already in reset in the one cycle where ``op_valid``
  stays high. Not proved.

Not checked in this run
-----------------------

The top's routing, GDS and sign-off; flat timing; the bank's and front's views against a routed top.
