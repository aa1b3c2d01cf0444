Run handoff-1: the top's Liberty views with their clock insertion corrected
==========================================================================

This run wrote both revisions' hand-off views again (``make -j 2 handoff``) at commit f412021, on the databases of run
route-20, which release 1.1 rebuilt byte for byte (see run release-1.1). Only the Liberty views of the top and what
reads them were made again: make found every other view up to date. Nothing of it is committed.

Cause
-----

The views of route-20, release 1.0 and release 1.1 give ``clk_core`` a minimum insertion above its maximum in the base
revision at TT and FF (284.8 against 150.2 ps at FF). A session at FF on the base's hand-off, with the derates set
(``report_clock_latency -include_internal_latency``), shows why::

    rise -> rise
        min     max
       0.00    0.00 source latency
     270.52         network latency u_dispatch.dispatch_window[7]$_DFF_P_/CLK
             157.66 network latency u_bank3/clk_core
       0.00  248.06 internal clock latency
    ---------------
     270.52  405.72 latency

The latest sink is the clock pin of a bank, whose view adds the bank's own tree (``max_clock_tree_path``, 248.1 ps).
``write_timing_model`` picks its sinks by this latency, but writes their arrival without the internal part: 157.7 ps
here, 150.2 ps without the derates. Wherever a partition's pin is the earliest or latest sink, the written figure
holds only the top's tree up to that pin, at SS for both figures. The fast-reroute revision's models looked sound
only because their figures were both of that kind.

Fix
---

``flow/scripts/handoff_liberty.tcl`` gains a session per corner between the model and the derated arcs. It removes
the derates, which the model leaves out as well, reads ``report_clock_latency -include_internal_latency`` for each
clock, and writes the earliest and latest latency of each edge over the model's ``min_clock_tree_path`` and
``max_clock_tree_path``; a clock without both edges in the report, or a model table it cannot place, stops the step.
The model itself is unchanged: at FF in the base, its raw file equals route-20's byte for byte, and the final view
differs from route-20's in the two lines of ``clk_core``'s maximum. The read-back now reports both edges and fails
where a minimum stands above its maximum. Each corner's sessions also write their constraint files under names of
their own: in a first ``make -j 2 handoff`` of this run the TT session read the boundary constraints that the SS
session was still writing (``STA-0565 set_driving_cell requires one positional argument``) and stopped.

Insertion of the rising edge, minimum and maximum (ps), before (route-20) and after (this run):

.. list-table::
   :header-rows: 1

   * - Revision
     - Clock
     - Corner
     - Route-20
     - Handoff-1
   * - base
     - ``clk_core``
     - SS
     - 219.0, 229.5
     - 460.7, 606.3
   * - base
     - ``clk_core``
     - TT
     - 349.5, 178.1
     - 349.5, 468.3
   * - base
     - ``clk_core``
     - FF
     - 284.8, 150.2
     - 284.8, 398.2
   * - fast-reroute
     - ``clk_core``
     - SS
     - 218.0, 227.4
     - 442.8, 609.4
   * - fast-reroute
     - ``clk_core``
     - TT
     - 165.6, 177.2
     - 340.6, 463.7
   * - fast-reroute
     - ``clk_core``
     - FF
     - 135.2, 149.5
     - 281.1, 382.2
   * - both
     - ``clk_reg``
     - SS, TT, FF
     - 193.2, 234.8; 147.2, 179.7; 122.1, 149.2
     - the same

The new figures bracket the port registers' derated arrivals (``u_skid.entry0[223]``: 492.8 and 577.1 ps at SS,
300.3 and 347.2 ps at FF).

Results
-------

``make -j 2 handoff`` ran for 12 min 50 s. Each Liberty corner took 11 to 14 s for the model, 11 to 12 s for the
insertion and 170 to 179 s for the derated arcs. From ``reports/readback_FF.rpt`` of the base::

    Netlist, SPEF and functional constraints against the top's own report, within 0.1 ps
      1236 ports compared, 0 disagreements
    Clock arrivals at the budgets' reference registers (ps)
      u_skid.entry0[223]$_DFF_P_/CLK           early    300.3  late    347.2
      request_address[6]$_DFF_P_/CLK           early    131.1  late    150.4
    Clock insertion in fpc_top_FF.lib (ps)
      clk_core   min    284.8  max    398.2  (fall: min    295.1  max    428.1)
      clk_reg    min    122.1  max    149.2  (fall: min    127.1  max    156.9)
    Liberty model fpc_top_FF.lib with the abstract against the top's own report, within 5.0 ps
      input:hold           -1.501 reg_wdata[9]
      input:setup          +3.960 reg_wdata[9]

The read-back of the netlist and of the model passes at SS and FF in both revisions (1,236 ports, 0 disagreements),
and ``build/handoff/revisions.rpt`` ends ``HANDOFF REVISIONS: PASS`` with 3,387 pins and arcs of each corner's model
and none apart from ``res_data[58]``. ``tests/handoff_readback_bad.sh`` rejects a model whose ``clk_core`` maximum
is halved (``insertion of clk_core (rise) has its minimum 219.04254 above its maximum 109.521``), beside its four
earlier cases. ``make handoff-bad`` passed at f412021 in 3 minutes: the read-back (five cases), IR (two), revisions
(two) and flat-step checks each failed on their bad input as they must.
