Run route-4: regional clock gates in the bank, the top routed to GDS
====================================================================

The bank was rebuilt from synthesis and the top from its floorplan on the bank's new views and the front's views of
run route-3, with the flow of commit 6ab615f. The bank ran at eight threads. The top ran at eight threads in its last
attempt and at four or six in the earlier ones. This run gives the top its first routed database, GDS and sign-off
run, and the bank its second sign-off run. The front was tried again and kept as it was.

.. image:: images/top_route4.png

Top
---

Run route-3 left the top congested at its global route, 124.9 ps short of setup after repair, and without access to
two result pins. The causes, in the order that the attempts found them:

- The tree builder put the partitions' clock pins on one tree with the clock gates and padded the top's registers to
  the banks' longest clock path, which left the registers 775 ps behind the clock port (median at SS). Under the 5%
  derates every register pair then lost about 60 ps of hold. The partitions' clock pins now leave the tree before it
  is built. After it they are fed from the net where the top's trees part, through a tap buffer and repeaters every
  60 um. A trunk of buffers ahead of the top's own trees brings its registers to the latest partition's tap plus its
  tree middle, and a chain behind each other tap aligns that partition (doc/plan.rst, section Clock trees).
- The tree builder left the branches of different clock gates up to 70 ps apart, and the result buffers' words,
  which shift between gates, needed over 1,000 hold buffers. Every ``clk_core`` leaf net is now brought up to the 90th
  percentile of the leaves' median arrivals (585 buffers in the last attempt).
- The reorder memory stood at the spine's right end and blocked the key bus from the front. It now stands in the
  result stage under the front, with its pins facing the corridor.
- The result pins stood between M5 tracks and against M5 straps (``DRT-0255``). They now stand on every tenth M5
  track, at least 0.3 um from the straps.
- The top's M5 and M6 straps ran up to the banks' edges and stood on their M5 pins, and the detailed router ended
  with 81 shorts and spacing violations there. The partitions now carry a halo of 1.08 um, and the front's halo
  reaches over the header gap, where the next attempt had left 124 violations under the header pins' wires.
- Hold repair at FF put a hold buffer behind ``res_ready`` that drove the skid registers' enables as well, which
  then missed setup at SS by up to 166 ps, and setup repair at global route turned another into a BUFx12f of the
  fastest flavour, which missed hold at FF by 40.9 ps. The top now leaves ``res_ready`` and the header bus out of hold
  repair, uses the two smallest hold cells, keeps the hold buffers' cells at global route, and runs a second hold
  pass at SS.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Global route
     - Setup after repair at global route
     - Detailed route
   * - route-3 (reference)
     - 242 s, congested
     - -124.9 ps
     - stopped with ``DRT-0255``
   * - taps, trunk, leaf balancing, pins on tracks
     - 286 s, congested at the corridor and the spine's end
     - -57.6 ps
     - not run
   * - reorder memory in the result stage
     - 56 s, no congestion
     - +6.9 ps
     - 81 violations at the upper banks' pins
   * - partition halos, front 30 ps ahead
     - 66 s
     - -24.3 ps
     - 124 violations at the header gap
   * - front halo over the header gap, hold passes, new bank views (last)
     - 159 s, three congested cells
     - -57.0 ps (``res_ready`` into the skid registers)
     - 1 violation (M6 spacing at ``hdr_timestamp[20]``)

The last attempt's clock figures at SS, from the tree stage::

   Leaf balancing: 585 buffers, medians now 448.4 to 518.8 ps
   Partition clocks: 4 trunk buffers, top median 593.8 ps
   Partition clocks: u_bank0 pin 174.3 -> 297.5 ps, tree middle 307.1 ps, offset 0.0 ps, 4 buffers
   Partition clocks: u_front pin 272.3 -> 377.8 ps, tree middle 198.5 ps, offset -30.0 ps, 4 buffers

``signoff run signoff/fpc_top.toml`` on the last attempt is the top's first sign-off run. Its verdict and failed
items are in the section Sign-off below.

Bank
----

Synthesis gives the bank 13 clock gates, and the registers of each spread over the whole outline, because the queue
entries and read registers do not fit in the spine-side band. Before the tree each gate is now copied once for every
group of at most 48 of its registers within 30 um, and each copy stands at the middle of its group, so the 13 gates
became 187 and the long distribution moved into the main tree. Hold repair uses HB1xp67 and HB2xp67 only, since
HB4xp67 took up to 215 ps at SS on a loaded net. A flow-only constraint repairs the paths into the compare registers
to 60 ps beyond the period, and M5 straps stand every 2.7 um against the drop under the middle column's clock
buffers. Every port has a buffer from placement on.

Global routing took 1,147 s and ended with a one-track overflow in about 270 cells of the middle column, which we
take to come from the denser M5 straps. Detailed routing took 5,152 s, against 723 s in run route-3, and ended clean
at its 47th iteration. After extraction the flip-flops' clocks arrive between 377 and 502 ps at SS.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-3
     - route-4
   * - setup WNS at SS (sign-off)
     - -135.0 ps, 14 endpoints
     - -17.7 ps, 4 endpoints (TNS -46.8 ps)
   * - hold WNS at SS / FF (sign-off)
     - -78.1 / -90.7 ps
     - -48.0 / -64.7 ps (27 and 150 endpoints, scan paths)
   * - port skew at SS (sign-off)
     - 72.9 ps
     - 52.5 ps
   * - clock slew at TT (sign-off)
     - 65.6 ps on 14 pins
     - 110.7 ps on 6 pins
   * - slew over 320 ps at SS (sign-off)
     - 83 pins, worst 623 ps
     - 35 pins, worst 431 ps
   * - ports without a buffer
     - 8
     - none
   * - IR drop VDD / VSS
     - 1.15% / 0.97%
     - 0.48% / 0.74%
   * - compare stage at SS
     - -19.2 ps
     - +26.1 ps (flow's extraction)
   * - power on the sustained workload
     - 86.6 mW
     - 88.9 mW
   * - cells
     - 17,960
     - 18,545

The worst compare path (``scrub_low[0]`` into ``u_compare_way0.way_clear``) has a launch leaf of 121.8 ps and a
capture leaf of 87.3 ps on one 47 fF net of the main tree, so the main tree's lowest branch nets, which now feed the
regional gates, are the next cause. The hold misses are scan paths between registers of different regional gates.

.. image:: images/bank_route4.png

Front
-----

The front was rebuilt from its placed database with a buffer at every port and extra hold margin on the header
inputs for the top, in five attempts at four threads. None got through global routing with usable timing. The
header band under the top edge holds 77% of its sites after placement and 99 to 100% after hold repair, while the
bottom 15 um stays under 55%, so every repair cell there is legalized far from its net::

     2   26.9  634.7  333.7  985.2 ^ input984/Y (HB4xp67_ASAP7_75t_R)
     1   25.9  618.0  403.9 1389.1 ^ hold2657/Y (HB1xp67_ASAP7_75t_R)
   ...
                            -491.5   slack (VIOLATED)

The best attempt (HB1xp67 alone, header paths repaired first) ended at -491.6 ps after global route and 45,933
violations in its first detailed-route iteration, and was stopped. Port buffers at the front's placement are
withdrawn, so the front keeps the placement and the sign-off run of route-3. The band needs room, from a partial
blockage or a lower density under the top edge, before port buffers and header margins can go in.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Open or failed
   * - fpc_bank
     - SIGNOFF FAIL, 23 passed (recorded)
     - slack, clocks and electrical, which are on the pending list. ir fails only because its pending row had
       become empty, and the row is removed.
   * - fpc_top
     - SIGNOFF FAIL (recorded; its pending rows were written after it)
     - slack, electrical, ir, routing, rtl, equiv, levels, and structure and crossings before their entries

The top's run passed lock, design, size, bench, placement, coverage, grid, parasitics, corners, power, macros,
gatesim, clocks, constrained, exceptions, sdc, lvs, drc, mutants and goals, and failed:

- slack: setup -20.0 ps at SS (22 endpoints, from the core reset synchronizer into a clock gate's enable), hold
  -9.0 ps at SS and -14.1 ps at FF (237 endpoints); in the shift mode, setup -128.5 ps at SS from ``rst_core_n``.
- electrical: 16 pins over the slew limit at SS (worst 426 ps), and 1,071 ports without a buffer, most of them the
  header bus, which goes straight into the front's buffered pins.
- routing: one M6 spacing violation at ``hdr_timestamp[20]`` beside the notch's corner.
- ir: VSS 28.66% and VDD 10.96% against 1.2%. The worst VSS node is a clock buffer in the spine's first row above
  bank 1, whose rail at y = 97.2 um has no via to a strap, because the M5 straps start at 97.717 um above the banks'
  halo::

     wire5708 244512 97200 245700 97470 BUFx16f_ASAP7_75t_R
     VSS M5 244980 97717 245100 125303
     VSS M2 540 97191 313362 97209

  A halo of 0.945 um gave the rail its strap, but the rebuild then missed setup by 273 ps at global route, with four
  hold buffers on the ``res_ready`` cone, and was stopped. The worst VDD nodes are the four banks' supply terminals.
- rtl: bits 9 to 61 of the 24 result-buffer words (1,272 registers) and of the reorder memory's write data differ
  from the RTL, and five registers are undecided. The synthesized netlist names each word's bits 0 to 61 in a row
  (``words[0][0]`` to ``words[0][61]``), because synthesis drops the constant bank-field bits 9 and 10 before it names
  the flip-flops, so its ``words[w][9]`` is the RTL's bit 11, and 53 shifted bits in 24 words are the 1,272
  registers. equiv proves the final netlist against the synthesized one, and gatesim passes the bench on it.
  Synthesis must keep the register names, which needs a new top netlist and layout.
- structure, crossings and equiv: the configuration had not listed the upper 16 bits of ``reg_wdata`` as unread and
  the register port's crossings. With those entries, structure and crossings pass (``--only`` run). equiv still finds
  the front's eight scan inputs rewired by the stitching, which ``[[inserted]]`` cannot name, since it takes
  top-level ports only.
- levels: the bank's and the front's own runs do not pass.

Power on the sustained workload is 403.9 mW for the whole block, with the top's own cells at 3,918 um2 and 291,862
um of wire.

The project's own checks on the final databases:

- Flat timing (``scripts/flat_timing.tcl``, every copy with its own parasitics): at SS setup -21.0 ps, hold -48.0 ps,
  port paths -24.1 ps (setup) and +14.3 ps (hold); at FF setup +246.2 ps, hold -64.7 ps, port paths +152.9 and
  -4.7 ps. The hold misses inside the levels are the bank's.
- ``scripts/check_targets.tcl``: the bank and the front pass. The top passes SLVT (4.0%, 2.9% over all levels) and
  the channels (10.02 um), and fails the port skew across levels for the four banks, whose port registers spread over
  98 ps (54.0 to 59.8 ps from the mean of the top's facing registers, limit 30). The front passes at 19.5 ps.

Not checked
-----------

- The top's DRC deck ran on the 194 of 966 windows that sign-off draws; the others were not checked.
- Sign-off's own figure for the compare-stage paths of the bank.
- The six clock pins of the bank over 60 ps at TT and the slew misses at both partitions were not traced to nets.
- The ``res_ready`` cone at the top: its first gates feed both the skid registers' enables and registers that need
  hold, and every attempt put hold buffers there. A fix belongs in the clocks of those registers or in the RTL's
  structure behind the port, not in more hold margin.
