Run route-19: the top taken again with the reserved result nets live, and the revision's top as its own layout
==============================================================================================================

The bank and the front are route-14's databases, unchanged; only their GDS were written again, without time stamps.
The top was rebuilt from synthesis with ``make top-final`` at eight threads. Synthesis, floorplan and placement give
route-15's netlist and placement again, and the changes begin at the clock tree. The fast-reroute bank is route-18's
database with its GDS written again, and the revision's top is now a database of its own.

Reserved result nets
--------------------

``constraints/fpc_top.func.sdc`` holds ``res_data[58]`` to ``res_data[63]`` of every bank at 0, because the base
banks tie them low, so the revision's bit 58 was never timed at the top and its wires were never repaired as live
nets. The top's flow now reads ``flow/scripts/constraints_fpc_top.tcl`` on top of the sign-off constraints. It lifts
the case analysis and gives the 24 pins the banks' result budget from the mean clock arrival (``-max`` 453 ps,
``-min`` 0). Sign-off of the base still holds them. The revision's top reads its own constraints, which
``eco/frr/constraints.patch`` makes from a copy with bit 58 live and bits 59 to 63 held.

In the base top's flow the budget's hold side reads -44.8 ps at SS on these nets after the routed repair, which did
not take them up (RSZ-0064), because the result buffers are clocked about 100 ps after the mean; the fast corner's
routed ECO repairs them at FF. The revision's bit 58, timed with the revised bank's own arcs and the revision's
constraints, keeps wide margins (``build/frr/fpc_top/reports/6_final_bit58_*.rpt``)::

    Bit 58: SS u_bank0 setup slack 260.107056 ps to g_result[0].u_result_buffer.words[5][58]$_DFF_P_/D
    Bit 58: SS u_bank2 hold slack 237.767197 ps to g_result[2].u_result_buffer.words[1][58]$_DFF_P_/D
    Bit 58: FF u_bank0 setup slack 524.940674 ps to g_result[0].u_result_buffer.words[5][58]$_DFF_P_/D
    Bit 58: FF u_bank2 hold slack 130.095428 ps to g_result[2].u_result_buffer.words[1][58]$_DFF_P_/D

The worst setup path of bit 58 at SS runs from ``u_bank0/res_data[58]`` into word 5 of bank 0's result buffer, and
the worst hold path at both corners from ``u_bank2/res_data[58]`` into word 1 of bank 2's.

Partition clock pins
--------------------

Route-15 reached bank 1's clock pin at 273.9 ps at SS against 223.2 to 239.7 ps for the other banks, and
``scripts/check_targets.tcl`` put bank 1's port registers 55.8 ps from the mean of both sides of its ports. The
tree showed two causes:

- Bank 1's one delay buffer, a ``BUFx4``, drove the bank's clock pin directly. The pin loads 30 fF, and on the routed
  wires the buffer gave a 101 ps edge and 72 ps of delay, where the tree stage had estimated 27 ps::

       Cap   Slew  Delay   Time   Description
             25.9    6.1  216.4 ^ u_bank1_clock_delay_06522/A (BUFx4_ASAP7_75t_L)
      30.1  101.5   72.2  288.6 ^ u_bank1_clock_delay_06522/Y (BUFx4_ASAP7_75t_L)
            101.8    3.1  291.7 ^ u_bank1/clk_core (fpc_bank)

- The chain was grown while its end stayed short of the goal by half a step, so a partition could end a whole
  buffer late. Bank 1 stood 14.5 ps over its goal at the tree stage already.

Each partition pin now has a driver of its own beside it, and the delay chain stands in front of that driver. A
chain buffer is kept only if it brings the pin nearer its goal, and the driver's size and threshold voltage take up
the rest. A first build with these changes still put bank 1 17 ps after bank 3 on the routed wires,
after the two had met within 4 ps at the tree stage, and it showed a third cause: the tree stage compared the view's
tree middle without the derate against the top's derated arrivals, which set every bank about 15 ps late. The middle
is now derated as the top times the partition's arcs, with the front's offset moved from -30 ps to -20 ps so that
its tree stays where route-15 had it. After the routed repair, ``flow/scripts/clock_pins_fpc_top.tcl`` applies the
same rule on the extracted wires, by threshold voltage alone on the buffers between each tap and its pin, so that no
wire moves.

On the routed top the partition pins came out as follows (SS, without the derate), and the pass on the extracted
wires took one or two threshold steps a bank::

    Partition clock pins: u_bank0 pin 238.4 -> 252.2 ps (goal 250.3 ps), 2 threshold steps on 5 buffers
    Partition clock pins: u_bank1 pin 243.0 -> 251.3 ps (goal 250.3 ps), 1 threshold steps on 4 buffers
    Partition clock pins: u_bank3 pin 249.1 -> 249.1 ps (goal 250.3 ps), 0 threshold steps on 4 buffers

.. list-table:: Port skew across levels (``scripts/check_targets.tcl``), ps
   :header-rows: 1

   * - Partition
     - route-15
     - route-19, base
     - route-19, revision
   * - u_bank0
     - 34.6
     - 35.4
     - 36.0
   * - u_bank1
     - 55.8
     - 34.6
     - 35.0
   * - u_bank2
     - 35.5
     - 35.7
     - 36.5
   * - u_bank3
     - 35.8
     - 34.6
     - 36.9
   * - u_front
     - 24.8
     - 21.8
     - 21.2

Sign-off's own port skew of the top then failed at FF in the first sign-off of route-19 (``port_skew/func/FF/clk_core:
0.042883 ns (at most 0.04165), res_data[15]$_DFFE_PP_/CLK``). The routed repair holds port registers at SS alone,
and the result registers sit behind far leaf buffers whose wire delay scales less than cells at FF (30.6 ps after the
mean at SS, 42.9 ps at FF). A tighter margin for the routed repair changed nothing, because no nearer net was free.
``flow/scripts/clock_ports_fpc_top.tcl`` now moves the twelve leaf drivers of those registers to SLVT in a session
of the fast corner, which took them to 38.4 ps at FF without a loss of setup at SS.

The bar of the check is now the one that sign-off applies at one level, 5% of the period (41.65 ps), and the
specification states it (section Clock trees). The check had used 30 ps.

Result stage setup
------------------

The first build ended at -14.9 ps of setup at SS on ``res_ready`` into ``res_data[42]``: the fast corner's hold pass of
the routed ECO had put an ``HB2xp67`` on that path, which added 99.4 ps there. The pass leaves alone the nets of
paths within a guard of setup at SS, and the guard was 60 ps, the cell's delay on a short wire. It is now 100 ps.

GDS
---

``flow/scripts/gds.py`` writes without time stamps and keeps an existing GDS when the content of its inputs, with
the script itself, is unchanged. The front's GDS written twice from route-14's database gave the same bytes
(SHA-256 ``d9f2e067ad00792a...``), where before every write gave a new hash and the top's ``levels`` check found no
run of the front on it.

Revision's top
--------------

``eco/frr/top.tcl`` reads the base top's final DEF over the revised bank's abstract into a database of the
revision's own, writes its DEF, netlist and SPEF, and ``eco/frr/top_report.tcl`` times bit 58 at SS and FF with the
revision's constraints. The DEF written back equals the base's line for line. ``signoff/fpc_top_frr.toml`` judges
that database, with a ``[frozen]`` table against the base top (ports, pins, pin order, outline, placement, clock
tree) and a goal of no cell added, moved, removed or resized.

The first sign-off of the revision's top failed only ``macros`` on its stale pending row and ``clocks`` on the FF
skew above. The frozen check passed 6 of 6 items and the goal reads no cell changed.

Sign-off
--------

Each configuration was run with ``--record``; the partitions' runs came before the tops', for the levels check.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup SS (ps)
     - Hold SS / FF (ps)
     - Port skew (ps)
     - IR (%)
     - Power (mW)
   * - fpc_bank
     - PASS, 28 passed
     - +9.8
     - +18.3 / +2.1
     - 34.6
     - 0.74
     - 89.0
   * - fpc_front
     - PASS, 27 passed
     - +4.7
     - +23.9 / +4.3
     - 18.2
     - 0.60
     - 22.5
   * - fpc_bank_frr
     - PASS, 29 passed
     - +10.7
     - +13.4 / +1.0
     - 34.0
     - 0.71
     - 89.0
   * - fpc_top
     - PASS, 29 passed
     - +7.0
     - +13.2 / +4.6
     - 38.5
     - 1.07
     - 405.2
   * - fpc_top_frr
     - PASS, 30 passed
     - +7.0
     - +13.2 / +4.6
     - 38.5
     - 1.07
     - 405.4

Before and after at the top: route-15 had +2.5 ps of setup at SS, +10.5 / +5.0 ps of hold, 23.8 ps of port skew at SS
(37.3 ps at FF), and bank 1 at 55.8 ps across its ports.

The project's own checks on these databases: port skew across levels, SLVT share, utilization and channels pass on
both revisions, the compare stage passes, scan shift passes through every chain of both revisions
(``scan_shift_sim: PASS (fpc_bank_frr fpc_top_frr)``), the four-state simulation and the mutant proofs pass. Flat
timing passes in ``shift`` at SS and FF and in ``func`` at FF at both revisions, and fails in ``func`` at SS::

    FLAT revision=base mode=func corner=SS setup_wns=-20.0 hold_wns=8.3 setup_tns=-325.9 ... setup_worst=hdr_data[131]->u_front/head_bytes[35]$_DFF_P_/D
    FLAT revision=frr mode=func corner=SS setup_wns=-14.7 hold_wns=13.4 setup_tns=-184.8 ...

The front's view reads its header input paths about 23 ps short of flat timing, because ``write_timing_model``
leaves the 5% derates out of its arcs while the front's own path behind each header pin holds two ``HB4xp67`` hold
buffers (280 ps), and the flat mean clock arrival over every register stands 8 ps after the top's own. The row stands
in the pending list; views with derated arcs, and the top taken again on them, were not attempted.

Not run
-------

- This is not a rebuild from a clean checkout. The bank, the front and the revised bank are earlier runs' databases
  with their GDS written again. The top was built from synthesis by ``make top-final`` four times in this run; the
  figures are from the last, in which every stage ran under make.
- ``make handoff`` did not run on these databases.
