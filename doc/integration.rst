didgeridoo-fpc integration notes
================================

The didgeridoo-fpc block classifies the packets of one 400GbE link at one header per cycle of a 1.20 GHz core clock. The chip places one block per link, beside the MAC that feeds it, and takes its results toward the capture writer. These notes give what the chip team needs at the boundary. The ports, transfers, result word and registers are specified in the didgeridoo-fpc interface, and the floorplan, clocking and budgets in the didgeridoo-fpc specification.

The block is delivered in two revisions, base and fast-reroute, and the chip uses one of them. Both have the same outline, pins, power pins, clock pins and port budgets, so the chip's floorplan, routing and constraints do not depend on the choice.

Outline and pins
----------------

The block is a 417.74 x 223.02 um rectangle with a 103.34 x 97.12 um notch at its upper right. The MAC hard macro goes into the notch, which holds none of our cells, wires or power grid. The header pins line the notch's two inner edges and face the MAC, so its outputs reach them without crossing the block.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Interface
     - Edge
     - Layers
   * - ``hdr_data``
     - notch, lower inner edge, one pin on every second M5 track across 98 um
     - M5
   * - other header ports
     - notch, vertical inner edge, near the inner corner
     - M4, M6
   * - result
     - bottom edge, at the right below the notch
     - M5, M7
   * - register port
     - left edge
     - M4, M6
   * - clocks, resets, test
     - left edge, except the core chains' ``scan_in`` and ``scan_out`` on the bottom edge beside the result pins
     - M4, M6 on the left, M5, M7 at the bottom

The block uses M1 to M7 for signals and M7 to M9 for its supply straps. The chip routes no signal across it.

A LEF macro has a rectangular size, so the abstract gives the bounding rectangle as its size and draws its obstructions on every layer from M1 to M9 as the notched outline. The notch holds no obstruction and no pin, and the chip's placer must be told that the MAC may overlap the block's rectangle there. The bump layer above M9 is not obstructed, so the chip's bumps can land on our M9 straps.

Revisions
---------

The base revision leaves the six reserved result bits (63:58) at 0. In the fast-reroute revision, bit 58 (``path_changed``) is set on a MATCH whose stored label stack for the arriving direction has been learned and differs from the arriving stack. It reports that the flow's MPLS path has changed, and the entry is updated as in the base revision. Bits 63:59 stay 0 in both revisions. The rule is given in the didgeridoo-fpc interface, section Result word. Software that reads bit 58 must know the revision, since the base revision returns 0 there for every result.

The revisions differ only inside the four banks, by up to 300 cells each. The front, the top level's cells and wires, the macros, the power grid and the clock tree are the same, and the revision's bank keeps the base bank's clock wires apart from the three clock leaves that its new flip-flops join. The top's timing views of both revisions have the same pins and the same timing arcs, because every result bit leaves from a flip-flop of the top, and the arcs' values agree as well, because no path from or to a port of the block reaches a bank: in run handoff-1 the 2,134 setup, hold and clock-to-output arcs of each corner's models are equal to the last digit, and only the clock insertion figures (that run's revision was made by an earlier ECO, which routed the banks' clock wires again) and the model's area (56,121.7 um2 in the base, 56,306.5 um2 in the revision, which counts the revised banks' larger cells) differ. Inside the block, the banks' ``res_data[58]`` pins carry the new bit in the fast-reroute revision and are held at 0 by the constraints of the base revision, so the paths from the banks into the result stage are timed for each revision in its own reports.

Clocks and resets
-----------------

``clk_core`` (1.20 GHz) is the chip's core clock, the same one that the MAC uses to stamp ``hdr_timestamp``, which counts its cycles. ``clk_reg`` (250 MHz) is the register bus clock and is asynchronous to ``clk_core``. Both arrive at the boundary as they are, and the block neither divides nor gates them at its pins. No port runs on a divided clock.

The block builds its own clock tree from each clock pin. The port budgets below count from the mean clock arrival at our port registers, and the constraints name the port register nearest that mean as the reference of every budget. The chip's tree must be balanced against that register's arrival, the middle of its early and late figures below, which are derated as sign-off derates them. The Liberty views also give an insertion delay at each clock pin (``min_clock_tree_path`` and ``max_clock_tree_path``): the earliest and the latest arrival at any register or memory of the block, the partitions' own trees included, without derates. They bound the port registers' arrivals, but they are not the budgets' reference. All figures count from the clock pin, and the insertion figures below are those of the rising edge.

.. list-table::
   :header-rows: 1
   :widths: 18 14 10 30 28

   * - Revision
     - Clock
     - Corner
     - Port registers' reference, early and late (ps)
     - Liberty insertion, min and max (ps)
   * - base
     - ``clk_core``
     - SS
     - 515.3, 596.3
     - 470.7, 614.8
   * - base
     - ``clk_core``
     - FF
     - 311.4, 356.6
     - 303.9, 409.8
   * - base
     - ``clk_reg``
     - SS
     - 194.6, 223.8
     - 170.7, 257.0
   * - base
     - ``clk_reg``
     - FF
     - 119.5, 136.6
     - 108.4, 174.8
   * - fast-reroute
     - ``clk_core``
     - SS
     - 524.5, 611.3
     - 486.0, 625.8
   * - fast-reroute
     - ``clk_core``
     - FF
     - 317.4, 365.5
     - 315.6, 427.5
   * - fast-reroute
     - ``clk_reg``
     - SS
     - 223.3, 256.2
     - 146.9, 204.6
   * - fast-reroute
     - ``clk_reg``
     - FF
     - 129.0, 147.8
     - 105.4, 147.2

Each reading of the views reports these figures in ``reports/readback_SS.rpt`` and ``reports/readback_FF.rpt`` of its revision, and fails where a minimum stands above its maximum. The base figures are from ``make handoff-base`` of run route-25 (commit 2ec3f2c's layouts), whose reference registers are ``g_result[2].u_result_buffer.words[4][60]`` and ``reg_rdata[28]``. The fast-reroute figures are from the hand-off of run route-24 (commit 2ee0806, on that run's layouts, with ``u_skid.entry0[223]`` and ``reg_rdata[29]`` as references; the revision's bank is the ECO of route-23, which is not signed off), since the revision's hand-off was not run on route-25's layouts. The hand-off was not run on the top of run route-26, which adds a clock repeater above the core reset synchronizer's leaf in the close stage. The insertion of ``clk_core`` differs slightly between the revisions because the revised bank's own tree differs. ``write_timing_model`` as installed picks the earliest and latest sinks with the partitions' own trees counted but writes their arrivals without them, so views written before commit e4905d7, those of releases 1.0 and 1.1 among them, give for ``clk_core`` only the top's tree to a partition pin (284.8 ps minimum against 150.2 ps maximum at FF in the base). Take the views of a later commit.

``rst_core_n`` and ``rst_reg_n`` are active low, may be asserted asynchronously and alone at any time, and are synchronized inside. The chip needs no order between them.

- After a core reset the block holds ``hdr_ready`` low while it clears its flow table, for the time that the didgeridoo-fpc interface gives under Core reset alone in mid-traffic. The MAC must hold headers until ``hdr_ready`` rises.
- A core reset drops every header in flight without a result, and returns the configuration registers to their reset values. Software writes the configuration again after it.
- A register write whose request was pending across a core reset may be lost, and an access pending across a register reset is never acknowledged. Software repeats both.

Port budgets
------------

The block is signed off with these delays at its ports, taken from its functional constraints. The input delay is the time that the chip may take from the clock edge to the input pin, and the output delay is the time that the chip must leave after the output pin to its own register. All of them count from the mean clock arrival at our port registers given above. Every input is driven by a ``BUFx2_ASAP7_75t_R`` and every output carries 5 fF, and a chip with stronger loads or weaker drivers must time the difference.

.. list-table::
   :header-rows: 1
   :widths: 40 12 24 24

   * - Ports
     - Clock
     - Input delay, max and min
     - Output delay, max and min
   * - ``hdr_valid``, ``hdr_data``, ``hdr_length``, ``hdr_dir``, ``hdr_timestamp``
     - ``clk_core``
     - 330 ps, 0
     -
   * - ``hdr_ready``
     - ``clk_core``
     -
     - 330 ps, 0
   * - ``res_ready``
     - ``clk_core``
     - 415 ps, 0
     -
   * - ``res_valid``, ``res_data``
     - ``clk_core``
     -
     - 415 ps, 0
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - ``clk_reg``
     - 1.8 ns, 0
     -
   * - ``reg_ack``, ``reg_rdata``
     - ``clk_reg``
     -
     - 1.8 ns, 0
   * - ``scan_en``, ``scan_in[7:0]``
     - ``clk_core``
     - 330 ps, 0
     -
   * - ``scan_out[7:0]``
     - ``clk_core``
     -
     - 330 ps, 0
   * - ``scan_in[8]``
     - ``clk_reg``
     - 1.8 ns, 0
     -
   * - ``scan_out[8]``
     - ``clk_reg``
     -
     - 1.8 ns, 0

The resets have no budget. Their assertion must reach the block within one core period (833 ps) of the edge that launches it, counted without clock latency, and their release is synchronized inside, so it has no hold requirement. The register port's inputs cross into the core only through the handshake, which is bounded inside the block.

Register port
-------------

The register port is a four-phase request/acknowledge handshake on ``clk_reg``. The requester holds ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable with ``reg_req`` high until ``reg_ack`` rises, then lowers ``reg_req``, and raises it again only after ``reg_ack`` has fallen. Read data is valid from the rise of ``reg_ack`` until ``reg_req`` falls. Outside a register reset every access is acknowledged, including one to an unused address. The rules under resets are given in the didgeridoo-fpc interface, section Resets.

Test program
------------

The chip's test program brings the block up in functional mode as follows.

1. Hold ``scan_mode`` and ``scan_en`` low, run both clocks, and hold ``rst_core_n`` and ``rst_reg_n`` low for some cycles of each clock. The bench holds them for ten core cycles.
2. Release both resets, in either order.
3. Wait for ``hdr_ready`` to rise, which it does within 300 core cycles of the core reset's release, once the banks have swept their tables.
4. Read register 0x00, which returns 0x46504331, and write the configuration registers that must differ from their reset values before the first header.

The block has nine scan chains. Chains 0 to 7 are on ``clk_core`` and run from ``scan_in[k]`` through the front and the four banks, then through the top's own flip-flops, to ``scan_out[k]``. Chain 8 holds the ``clk_reg`` flip-flops, so no chain crosses clocks. The scan flip-flops have only an inverted output, so a chain with an odd number of inversions returns its pattern inverted. A test runs as follows.

1. Raise ``scan_mode`` and keep it high for the whole test. It takes both resets straight from their ports, past the synchronizers, and with it high the sweep after a core reset ends two cycles sooner.
2. Keep ``rst_core_n`` and ``rst_reg_n`` high for the whole test, through the shift and the capture cycles.
3. Raise ``scan_en`` and shift both clocks at 100 MHz, driven from one tester clock in phase, for as many cycles as the longest chain holds flip-flops. ``scan_en`` also enables every clock gate. It is timed with the budget of ``scan_in[7:0]`` on both clocks.
4. Lower ``scan_en`` for the capture cycles, pulsing one clock at a time, then raise it and shift the response out while the next pattern shifts in. The shift mode's constraints time a path between the clocks at the test period and do not check its hold, so a capture that pulses both clocks at once is not covered by them.

.. list-table::
   :header-rows: 1
   :widths: 16 16 34 34

   * - Chain
     - Clock
     - Flip-flops and inversion, base (run route-23)
     - Flip-flops and inversion, fast-reroute (run release-1.1)
   * - 0
     - ``clk_core``
     - 3,350, not inverted
     - 3,297, inverted
   * - 1
     - ``clk_core``
     - 3,355, inverted
     - 3,302, not inverted
   * - 2
     - ``clk_core``
     - 3,350, not inverted
     - 3,297, inverted
   * - 3
     - ``clk_core``
     - 3,356, not inverted
     - 3,303, inverted
   * - 4
     - ``clk_core``
     - 3,350, not inverted
     - 3,301, inverted
   * - 5
     - ``clk_core``
     - 3,355, inverted
     - 3,310, not inverted
   * - 6
     - ``clk_core``
     - 3,350, not inverted
     - 3,297, inverted
   * - 7
     - ``clk_core``
     - 3,356, not inverted
     - 3,303, inverted
   * - 8
     - ``clk_reg``
     - 61, inverted
     - 61, inverted

The base figures come from the scan shift simulation of the final netlists of run route-23, whose top adds the time base's registers to chains 0 to 7, and the fast-reroute figures from those of run release-1.1, the last revision signed off, on the earlier top. The fast-reroute revision adds three flip-flops to each bank, one on the bank's chain 4 and two on its chain 5, so chains 4 and 5 of that block are 4 and 8 flip-flops longer than its base.

Power
-----

The block has one supply pair, VDD and VSS. Its top level carries M7 to M9 straps, which the chip feeds from its bump grid above the block. The partitions inside bring their supplies out as M6 straps, and the top's straps connect to them.

The specification limits the static drop to 2% of the supply on each rail, and the block spends all of it inside itself. Since the drops of the levels add, the limit is shared: each partition may drop 0.8% between its M6 straps and its cells and macros, and the top level 1.2% between the points where the bumps feed its M9 straps and the partitions' straps. Any drop in the bumps and the package above them is the chip's.

Our analysis feeds the top at the bump sites, not over all its straps. It takes one bump of each rail every 43.2 um in x and y, VSS offset from VDD by 21.6 um in both directions, each bump centred on an M9 strap of its rail, and each 16 um pad contacting every strap of its rail under it. The feed points follow from the top's power grid (``make bump-sources``), and bumps over the notch or off the die are left out. A chip whose bump grid differs must repeat the analysis. The analysis counts 8 mW for each 256 x 128 macro, 3 mW for each 256 x 32 macro and 5 mW for the reorder memory, and the cell power of the sustained workload.

.. list-table::
   :header-rows: 1
   :widths: 24 12 16 16 32

   * - Level
     - Share
     - VDD
     - VSS
     - Run
   * - top, base
     - 1.2%
     - 1.08%
     - 0.78%
     - route-25
   * - top, fast-reroute
     - 1.2%
     - 1.08%
     - 0.94%
     - route-24
   * - bank, base
     - 0.8%
     - 0.50%
     - 0.74%
     - route-24 (layout of release-1.1)
   * - bank, fast-reroute
     - 0.8%
     - 0.52%
     - 0.74%
     - route-24 (ECO of route-23, not signed off)
   * - front
     - 0.8%
     - 0.65%
     - 0.58%
     - route-24 (layout of release-1.1)

The worst instance of each rail is named in ``reports/ir.rpt`` of each revision.

Hand-off files
--------------

``make handoff`` builds both revisions, and ``make handoff-base`` or ``make handoff-frr`` builds one. Each revision's folder holds the top's files and a folder for each partition.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - File
     - Contents
   * - ``fpc_top.odb``, ``fpc_top.gds``
     - routed database and layout of the top, with the partitions' layouts merged into the GDS
   * - ``fpc_top.lef``
     - abstract with the notched outline, the pins and the obstructions
   * - ``fpc_top_SS.lib``, ``fpc_top_TT.lib``, ``fpc_top_FF.lib``
     - timing models at SS (0.63 V, 100 C), TT and FF (0.77 V, 0 C)
   * - ``fpc_top.v``, ``fpc_top_power.v``
     - gate-level netlist, without and with supply connections
   * - ``fpc_top_SS.spef``, ``fpc_top_TT.spef``, ``fpc_top_FF.spef``
     - extracted wires of the top level
   * - ``fpc_top.func.sdc``, ``fpc_top.shift.sdc``
     - constraints of the functional and scan shift modes
   * - ``fpc_bank/``, ``fpc_front/``
     - each partition's abstract, timing models, netlist, SPEF and GDS
   * - ``reports/``
     - timing of each mode and corner, flat timing, static drop and the reading of the views
   * - ``SHA256SUMS``
     - hash of every file above

The fast-reroute folder takes the revised bank's views and the fast-reroute top, whose database is made from the base top's layout with the revised bank's abstract. Its constraints of both modes leave bit 58 of the banks' results live. The front's files are the same in both folders.

- The constraints are written out by the timing tool with every budget resolved, so they need neither our sign-off helper nor the database. Each budget names the port register that stands nearest the mean clock arrival as its reference pin, which the netlist resolves. The chip reads them with the netlist, the partitions' timing models and the SPEF.
- The kit's extraction rules have one corner, so the three SPEF files of a level hold the same values.
- The timing models are written one corner to a session. The tool leaves out the 5% OCV and takes an ideal edge at every pin, so each setup and hold arc of an input and each clock-to-output table is taken again from the derated timing of the top, in a session of its own, with a ``BUFx2_ASAP7_75t_R`` on each input and 5 fF on each output. The models carry the OCV already, and the chip must not derate the block's cell again. Each input pin has the cells' slew limit of 320 ps.
- A model has one clock-to-output arc for each output, the late one, so hold at the block's outputs must be checked with the netlist and the SPEF. The resets' bound of one core period without clock latency cannot be held by a model either.
- A model sees the wire behind each input pin as a lumped load on the chip's driver. The core chains' ``scan_in`` pins have long wires to their buffers (21 fF at ``scan_in[0]``), where the model and the netlist disagree by up to 14 ps of setup and 10.4 ps of hold (run route-20). These ports carry no data in the functional mode, and their shift timing comes from the netlist with the shift constraints.
- The partitions' timing models are written by the same tool without that correction, so they too leave out the OCV inside each partition, and the top reads paths across a partition's pins 30 to 70 ps better than flat timing does. The top's flow holds its paths into the partitions to 75 ps of extra setup margin, and flat timing across the levels covers the rest. In run route-20 it passes in both modes at SS and FF in both revisions, with +4.8 ps of setup in the functional mode at SS, inside the front (``reports/flat/verdict_func_SS.txt``).
- The timing models list ``VDD`` and ``VSS`` as input pins without timing arcs, as the tool writes them, not as supply pin groups; a chip flow that needs supply pins in Liberty takes them from the abstract.
- The SRAM macros have a typical view only, so their timing in these views is derated by 10% and is an estimate.

Each ``make handoff`` reads the views again in fresh sessions: the netlist, SPEF and constraints with the partitions' models, and the abstract with the top's model in a block of its own. Every port must time as in the top's own report, the netlist within 0.1 ps and the model within 5 ps, and every pin must lie on its edge and layer. The model is not held to hold at the outputs, nor at all at the resets and the scan ports, for the reasons above, and the report lists their differences. The result is in ``reports/readback_SS.rpt`` and ``reports/readback_FF.rpt``. The two revisions' abstracts and timing arcs are compared in ``revisions.rpt`` beside the revisions' folders.
