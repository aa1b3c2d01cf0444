Run route-5: repair on the routed partitions, the top's names, scan order and power grid
=========================================================================================

The bank and the front were taken from their routed databases of runs route-4 and route-3 through a new stage, a
repair round on the extracted wires (doc/plan.rst, section Routed repair), at four threads. The top was rebuilt from
synthesis six times at eight threads on the new partition views. The figures are from the flow of commit abcfd2b.

.. image:: images/top_route5.png

Partitions
----------

The repair round first fixes the clock. In the bank the main tree's branch net ``clknet_2_2__leaf_clk_core`` ran
about 200 um round the macros, so ``clkbuf_leaf_38`` saw a 205 ps edge, and the regional clock gate of the
``res_tag`` registers stood 35 um away from it. That gate now takes its clock from a nearer and earlier leaf net, the
queue entries' early port registers get a delay buffer, and single far clock sinks get a buffer beside them. Setup,
slew and hold repair follow, on the extracted wires with both corners loaded.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - bank route-4
     - bank route-5
     - front route-3
     - front route-5
   * - setup at SS
     - -17.7 ps, 4 endpoints
     - -28.2 ps, 16 endpoints
     - -1.7 ps
     - +4.7 ps (flow)
   * - hold at SS / FF
     - -48.0 / -64.7 ps
     - +18.2 / -0.7 ps (one macro address pin)
     - +21.8 / -4.8 ps
     - +23.9 / +4.3 ps (flow)
   * - port skew at SS
     - 52.5 ps
     - 34.6 ps
     - 18.1 ps
     - 18.2 ps
   * - clock slew at TT
     - 110.7 ps on 6 pins
     - 50.0 ps
     - 26.8 ps
     - 26.8 ps
   * - slew over 320 ps at SS
     - 35 pins, worst 431 ps
     - 20 pins, worst 458 ps
     - 38 pins, 5 ports without a buffer
     - none, every port buffered
   * - compare stage at SS (flow's extraction)
     - +26.1 ps
     - +52.6 ps
     -
     -

The detailed router takes up most nets again from their guides, so about three quarters of the bank's nets come back
with new parasitics, and nets that the round repaired on placement estimates came back with up to 60% more wire.
That is the bank's setup miss and its slew misses. A second round on the first round's result stopped in slew repair
(``RSZ-0074 Failed to build tree from global routes``), because the incremental route's guides miss pins of
unchanged nets, and was withdrawn. The round left one hold buffer in each partition with no connection at all
(``hold5609``, ``hold1001``), which the bank's structure check found as an undriven pin, and final.tcl now removes
such cells before fill. A port buffer behind an output also left the driver's net named after the port, which the
netlist then wrote as the port itself. The front's run showed it as loops through ``scan_out[1]`` and
``scan_out[3]``, and the driver's net is now renamed.

``signoff run signoff/fpc_bank.toml`` ends SIGNOFF FAIL with 24 checks passed, slack and electrical open and clocks
failing only because its pending row no longer has anything to hold. Drop, DRC, LVS, equivalence and routing pass.
The front's run is in the section Sign-off.

.. image:: images/bank_route5.png

.. image:: images/front_route5.png

Top
---

The attempts, each from synthesis:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Result
   * - 1
     - register arrays mapped before the memory passes, partitions first on the chains, halo 0.945 um, 2 um M8 and
       M9 straps every 7.2 um, M5 straps over the reorder memory, split supply pins in the abstracts
     - drop 1.86% (VDD) and 1.89% (VSS), from 10.96% and 28.66%, worst at the reorder memory. rtl down to the two
       memory write-data bits and four bank inputs. The stitching left the bank's ``scan_out`` net named like the
       port, and structure, equiv and rtl saw the port driven twice
   * - 2
     - scan net renamed, write clock 40 ps after the registers' median, memory clear of the strap pair
     - stopped at global route: slew repair may not buffer before a held hold buffer (``RSZ-3006``)
   * - 3
     - slew repair ahead of the hold buffers' hold, chains ending on ``res_data`` registers
     - ``scan_out`` 60 ps short, a single wire across the die to the left edge
   * - 4
     - core chains' ``scan_out`` on the bottom edge
     - rtl, equiv, structure and routing pass. ``scan_in[3]`` into the front 162 ps short, because the flow had
       taken ``scan_in`` off setup while sign-off's view of the front still times it
   * - 5
     - M6 straps over the reorder memory
     - stopped at placement: the new VSS straps had no via (``PSM-0069``), withdrawn
   * - 6
     - core chains' ``scan_in`` on the bottom edge, ``scan_in`` timed again, routed repair at the top
     - see the section Sign-off

The abstract's supply straps are written in pieces one M5 strap pitch long. Sign-off's drop analysis connects a
block's current to the middle of each pin shape, and with one shape for each strap a bank's 127 mA went into 17
points, 3 to 7 um of M6 away from the nearest M7 strap. The drop at the bank terminals was then 76.7 mV. With the
pieces and the wider M8 and M9 straps it is 2.4 mV, and every cell of the top stays under 6.2 mV. The reorder
memory's own terminal reads 14 mV, against 6 mV around it, since the kit's view gives its supply as eighteen M4
stripes of 8.4 um, and the M6 straps that we tried over it were left without vias.

The chains run through the partitions first and end on a ``res_data`` register, so no partition's scan input
changes and only the ``scan_out`` ports move. The chain's last flip-flop is a port register in the functional mode,
and with the top's own flip-flops last it stood 68 ps after the port registers' mean (``op_key[142]``). The result
registers are port registers already.

Sign-off
--------

``signoff run`` of every level, all groups, with the pending list of this run:

- ``fpc_front``: SIGNOFF PASS, 26 checks passed. Setup +4.7 ps, hold +23.9 ps at SS and +4.3 ps at FF, port skew
  18.2 ps, clock slew 26.8 ps, drop 0.60%, 22.5 mW. The first run failed structure, equiv and rtl on the loops
  through ``scan_out[1]`` and ``scan_out[3]`` described above, and passed once the driver's net was renamed.
- ``fpc_bank``: 24 checks passed; slack and electrical open, clocks failing only on its pending row, which is now
  removed. Setup -28.2 ps (16 endpoints), hold -0.7 ps at FF, 20 slew pins over, port skew 34.6 ps, clock slew
  50.0 ps, drop 0.74%, 89.0 mW.
- ``fpc_top``: 22 checks passed, with DRC (194 of 966 windows) and LVS. ir, electrical and levels are open, and
  slack, equiv, rtl and routing failed only on their pending rows, which are now removed. Setup +1.4 ps, hold
  +5.1 ps at SS and +2.1 ps at FF, shift-mode setup +62.5 ps, port skew 33.3 ps, clock slew 44.5 ps, 404.6 mW.
  Run again with the updated list and the front's passing run, it ends SIGNOFF OPEN with 26 checks passed and ir,
  electrical and levels open.

.. list-table::
   :header-rows: 1

   * - Top item
     - route-4
     - route-5
   * - setup at SS (func / shift)
     - -20.0 / -128.5 ps
     - +1.4 / +62.5 ps
   * - hold at SS / FF
     - -9.0 / -14.1 ps
     - +5.1 / +2.1 ps
   * - drop VDD / VSS
     - 10.96% / 28.66%
     - 2.00% / 2.03%, at the reorder memory's pins only
   * - rtl
     - 1,272 registers and 61 macro inputs differ
     - pass
   * - equiv
     - 8 macro inputs differ
     - pass
   * - slew pins over
     - 16
     - none
   * - ports without a buffer
     - 1,071
     - 1,075

The project's own checks on the final databases:

- Scan shift simulation: every chain of the three final netlists shifts through; the top's core chains hold 3,297 to
  3,303 flip-flops with the partitions, and chain 8 holds 61.
- ``scripts/check_targets.tcl``: the bank and the front pass. The top passes SLVT (3.6%, 2.8% over all levels, 124,388
  cells) and the channels, and fails the port skew across levels at the four banks (34.3 to 46.1 ps, limit 30).
- Flat timing: at SS setup -22.0 ps (inside the bank) and -17.3 ps on paths between levels, from ``scan_in[7]`` and
  the header inputs into the front's registers, where the top's own run on the front's timing view passes; hold
  -0.8 ps at SS and -1.5 ps at FF.
- ``scripts/check_floorplan.tcl`` on the top's placed database: 38 checks pass, nine chains complete.

Fast-reroute revision
---------------------

``make eco-frr-bank`` synthesizes the patched bank RTL with the flow's own script, finds the three new registers
(``way_stack_changed`` of each way and ``res_data[58]``) and the changed output, copies their logic cones into a copy
of the routed base bank, sweeps the dead gates and legalizes the new cells with every other cell locked. Sign-off's
equiv and structure checks pass on the patched database against the revision's netlist, and its design and bench
checks pass on the revision (1.0 headers per cycle, 0.9972 on the close-reverse workload, 21 cycles).

- The patch adds 664 cells and its repair 26 more, 690 against the 300 that a bank may add or move. The base never
  forms the forwarded stack of the arriving direction as a net, so the patch rebuilds the forwarding selects of both
  ways (88 bits each).
- The incremental global route counted the base's routed wires against its capacity and sent the 1,016 patched nets
  round the crowded middle column, with guides 3.4 times their pins' span, and the detailed route held the clock
  wires and fell from 42,316 to 15,669 violations in four iterations of 18 minutes. The route now takes up every
  wire and runs a full global route with the base's settings (974 overflowed cells, against 270 for the base), and
  new cells are spread out of the half-density strip above the rate macros. Its first detailed pass ended at 31,864
  violations, against 15,988 for the base's own route, and it was still running when this run was recorded.
- At that global route the new paths miss setup by 206.1 ps (``res_data[58]`` to its port), 185.9 and 137.1 ps
  (``way_stack_changed``), and the block reads -326.7 ps after repair. Earlier figures of the attempt were timed on
  nets without routes and are not given.

The revision's sign-off configurations (``signoff/fpc_bank_frr.toml``, ``signoff/fpc_top_frr.toml``) have not run
beyond design, bench, equiv and structure.

Not checked
-----------

- The four-state simulation was not run again; the RTL did not change.
- Sign-off's own figure for the compare-stage paths of the bank.
- The difference between flat timing and the top's run on the front's view at the header and scan inputs was not
  traced.
