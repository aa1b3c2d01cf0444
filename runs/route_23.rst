Run route-23: the time base's limit and window hand-over, scan_en into chain 8, and one make signoff
===================================================================================================

This run takes on two faults of the time base that route-22 brought in, and the shift mode's timing of ``scan_en``
into chain 8:

- A busy bank kept its ``now_window`` across a jump of ``now`` or a change of WINDOW_SHIFT, and its scrub cleared the
  ways it was writing (design review C18).
- The lead of 2,048 windows past a base that moved once per period was shorter than a busy period at WINDOW_SHIFT 0,
  so headers without contention waited at dispatch and the random-flows model lost throughput (design review C19).
- ``scan_en`` into chain 8 and its clock gate missed the register crossing's bound (design review C16).

It ran in one build folder with fresh clones of successive commits, and it is not
one uninterrupted ``make signoff`` of one commit:

- The bank, the front and the revised bank are the layouts of route-22's ``make signoff`` of commit b7c1ed9 from an
  empty build folder, copied in with their times. Their inputs are unchanged since, except the routed ECO's script,
  whose new branch acts only on ports, which their lists of slew pins do not hold; they were not run again.
- ``make signoff`` of commit dc12835 built the top from its synthesis and stopped in its routed ECO on two port names
  (below). ``make signoff`` of commit b9c8443 resumed it there and signed off the bank and the front. The close stage
  (commit 2b72aef, then 56dd7de) was added on the routed top, and the later stages, the top's sign-off and the
  revision's top ran at commit 56dd7de. A stage is run again only where its inputs' content changed; the times of the
  checkouts were set so that make sees that, and the settings file of the top, whose change adds only the close
  stage's settings, keeps the time of the stages built before it.

Every OpenROAD session ran at its pinned thread count (eight, six for the front, seven for the revision's detailed
route).

Faults before the mend
----------------------

Each check below was written from the interface and the specification, and fails on the RTL of run route-22 (commit
f492ffe); all twelve runs pass on the new RTL.

- ``test=window``, a busy bank after a core reset (first header at window 18,000 of WINDOW_SHIFT 5, then 256 flows of
  bank 2, one a cycle)::

      ERROR ... cycle 565002: result of header 393613 (busy flow of bucket 5 in bank 2, packet 2, transferred at
        cycle 564963): expected ... (MATCH ... restart=0 ... learned=0 ...), seen ... (NEW ... restart=1 ...
        learned=1 ...)

  511 cycles after the first header, and five more like it. After a write of WINDOW_SHIFT 0 during such traffic,
  578 cycles after the acknowledge::

      ERROR ... result of header 397160 (flow after the shift write of bucket 29 in bank 2, packet 2, ...):
        expected (MATCH ... way=1), seen (NEW ... restart=1 learned=1 way=1)

- ``test=latency``, one header every 90 to 110 cycles at WINDOW_SHIFT 0 for 150,000 cycles::

      8 of 1502 results at shift code 0, one header every 90 to 110 cycles for 150,000 cycles took more than 26
        cycles, the longest 570 cycles for the header transferred at cycle 134211

- ``test=workload``, the random-flows model at WINDOW_SHIFT 0 for 140,000 cycles: ``headers_per_cycle_code0
  0.9644``, below 0.99.

Time base
---------

The limit is now a sample of ``now`` taken 66,560 to 82,943 cycles earlier plus 4,032 windows, and a pass of 640
empty cycles, or a change of the window scale, loads every sample with ``now``; a bank's window takes each value of
``now`` once the operations dispatched to it before that value have issued, counted by its queue credits; a write of
WINDOW_SHIFT waits at dispatch until every bank has issued its operations (specification, sections Time base and
Scrub). The interface's spread of the timestamps' delay is narrowed from 4,096 to 1,024 windows, which the scrub's
argument needs at WINDOW_SHIFT 0.

A trial layout of the top on the first version of this RTL (commit 0a2304f less the registered budget), built from
its synthesis on the partitions below, routed without violations but missed setup at SS in the flow's final report::

    worst slack max -33.44            (FF +99.95)
    Startpoint: u_bank0 ... Endpoint: _28590_ (rising clock gating-check end-point clocked by clk_core)
      477.4  740.0 ^ u_bank0/op_credit (fpc_bank)
       49.3  789.3 ^ place6514/Y (BUFx10_ASAP7_75t_SL)
       52.4  841.7 v _16576_/Y (INVx4_ASAP7_75t_SL)
       ...
       14.6 1124.1 ^ _28590_/ENA (ICGx1_ASAP7_75t_L)        the clock gate of the skid's entry 0
    -33.4   slack (VIOLATED)

In route-22 these paths from a bank's credit pulse through the dispatch decision into the skid's load enables were
not among the five worst (all above +12.6 ps). The new RTL had put the credit pulses into each bank's window count and
into the load enables of its window registers, and the take into the pass counter's reset. Commit f966641 counts from
the credits that are not home and follows the pulses a cycle late, and sees a dispatch that moves ``now`` a cycle late
in the pass counter. The limit's budget is a register of its own (commit 0a2304f), since route-22's worst path ran
from the scale through the lead into the limit.

The trial also showed sign-off's ``crossings`` check failing: the qualified crossing from the register side into
WINDOW_SHIFT named ``u_dispatch.window_shift``, and with the dispatch taking the scale from the top's active copy,
synthesis names the flip-flop ``u_regs.window_shift`` (commit e08918e).

scan_en into chain 8
--------------------

Route-22 held these 62 pins to the register crossing's 833 ps bound from the scan budget on ``clk_core`` and missed
by 2.07 ns at SS; a ``clk_reg`` budget with false paths through ``scan_en`` had failed ``constrained``. On the trial
layout, two further forms of the shift constraints were run through sign-off's ``sdc``, ``constrained``,
``exceptions``, ``slack`` and ``crossings`` checks:

.. list-table::
   :header-rows: 1

   * - Shift constraints
     - Result on the trial layout
   * - both clocks from one tester clock, every path between them timed as within one clock
     - setup passes; hold at SS fails on 178 endpoints, worst -340.8 ps (``request_wdata[11]`` to
       ``idle_windows[11]``), the register port's handshake paths across the two trees
   * - the same, with captures one clock at a time: no hold check between the clocks, and ``scan_en`` with the scan
       budget on ``clk_reg`` as well
     - every shift item of ``slack`` passes at SS, TT and FF; ``sdc``, ``constrained``, ``exceptions`` and
       ``crossings`` pass

The second is in commit dc12835, with the tester's part in the integration notes' test program.

Routed ECO and close stage
--------------------------

The top's routed ECO on the new layout listed two output ports among the loads within 10% of the slew limit and
stopped reading them as pins::

    Routed ECO: 2 pins over the slew limit after the swaps
    [WARNING STA-0363] pin 'reg_rdata[11]' not found.
    Error: eco_routed.tcl, 485 TypeError in method 'sta_to_db_pin', argument 1 of type 'Pin *'

A port has its buffer at the pin, so it now gets no repeater, and where nets are routed again its net is taken
(commit b9c8443). After the edge stage the final report read, at SS::

    worst slack max -0.39     res_ready (input port) to res_data[49]$_DFFE_PP_/D, -0.4 ps; res_data[24], -0.2 ps
    worst slack min -2.96     res_data[63]$_DFFE_PP_/QN straight into u_dispatch.dispatch_tag[0]$_DFF_P_/SI

and sign-off's ``electrical`` check found ``rst_core_n`` and ``rst_reg_n`` without a port buffer, where in route-22 a
repair buffer on their nets had stood in for one. The close stage (``flow/scripts/close_fpc_top.tcl``) extracts the
routed wires in a session of its own, gives the reset ports their buffers, puts a hold buffer at each endpoint under
4 ps of hold at SS, tries each data buffer on the paths under 3 ps of setup at the next larger drive and keeps the one
that gains most, and routes the changed nets again. Its log on this top::

    Close: port_rst_core_n buffers port rst_core_n
    Close: port_rst_reg_n buffers port rst_reg_n
    Close: close_hold_0 at u_dispatch.dispatch_tag[0]$_DFF_P_/SI, hold 23.2 ps, setup 616.8 ps
    Close: rebuffer8195 from BUFx4f_ASAP7_75t_SL to BUFx6f_ASAP7_75t_SL, setup at res_data[18]$_DFFE_PP_/D from 1.8 to 3.2 ps
    Close: 4 cells changed or added, 8 nets routed again

Two earlier forms of the stage failed on the way: extraction in the repair's own session dropped the router's
patches, and the detailed route then stopped on broken connectivity (exit 139); and ``repair_timing`` with sizing alone
took one inverter off the path and gained nothing once routed (-0.38 ps).

.. list-table::
   :header-rows: 1

   * - Top, final report
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - after the edge stage
     - -0.39 ps
     - -2.96 ps
     - +116.6 ps
     - +0.9 ps
   * - after the close stage
     - +0.35 ps
     - +4.54 ps
     - +115.6 ps
     - +1.67 ps

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Commit
     - Run
     - Verdict
   * - ``fpc_front``
     - b9c8443
     - ``--release``
     - SIGNOFF PASS, 28 checks
   * - ``fpc_bank``
     - b9c8443
     - ``--release``
     - SIGNOFF PASS, 29 checks
   * - ``fpc_bank_frr``
     - b9c8443
     - ``--release``
     - SIGNOFF FAIL on ``routing``, ``lvs``, ``electrical`` and ``record``; ``--record`` then renewed its figures
   * - ``fpc_top``
     - 56dd7de
     - ``--record``
     - SIGNOFF FAIL on ``ir`` and ``clocks``, 27 passed
   * - ``fpc_top_frr``
     - 56dd7de
     - ``--release``
     - not ended when the run stopped; ``ir`` and ``clocks`` miss as at the base top

The partitions' release runs needed their record renewed first: the bench now prints ``headers_per_cycle_code0``, and
the workload's activity, mostly at WINDOW_SHIFT 0, moved the front's power from 22.5 to 24.2 mW (the bank's from 89.0
to 89.3 mW). Runs with ``--record`` on the unchanged layouts wrote them (commit b9c8443). The top's lines::

    PASS  slack        42 of 42 items passed
    PASS  electrical   13 of 13 items passed
    FAIL  ir           0 of 2 items passed
            fail drop/VSS: 1.3307 % (at most 1.2), 9.31 mV at wire6988 (306.126, 50.76)
            fail drop/VDD: 1.3686 % (at most 1.2), 9.58 mV at wire6988 (306.126, 51.03)
    FAIL  clocks       15 of 16 items passed
            fail port_skew/func/FF/clk_core: 0.043307 ns (at most 0.04165), u_reorder.skid0[30]$_DFFE_PP_/CLK at
              0.3969, mean 0.3536; 10 of 200 port registers over
    PASS  drc          3 of 3 items passed
    PASS  levels       2 of 2 items passed
    SIGNOFF FAIL fpc_top (not signed off): 27 passed; failed: ir, clocks

In sign-off the top's worst slacks are +0.4 ps of setup and +4.5 ps of hold at SS and +116.1 and +1.7 ps at FF in
``func``, and +4.85 ns of setup in ``shift`` at SS, where ``scan_en`` into chain 8 now meets the test period. Its power
is 411.9 mW and its cell area 4,429.3 um2. An earlier recording run of the top before the close stage's port buffers
found ``electrical`` failing on ``rst_core_n`` and ``rst_reg_n`` without port buffers (commit 56dd7de added them).

The drop at ``wire6988`` sits at the left end of a short row segment at x = 305.5 um, beside a partition, where the
grid feeds the rows from one side; the clock ports stage left 10 port registers of ``u_reorder.skid0`` 41.9 to 43.2
ps from the mean at FF (its log: ``u_reorder.skid0[30]$_DFFE_PP_ still 43.2 ps from the mean``). Neither was taken
on in this run.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift, base and revision
     - pass; top chains 0 to 7 hold 3,350 to 3,356 flip-flops, chain 8 61
   * - mutant proofs, bank reset proofs (both revisions), four-state simulation
     - pass
   * - targets of the bank, front and top
     - pass; SLVT 3.6% of 129,477 cells, top 6.7%; port skew across levels 37.7, 34.0, 36.4 and 34.3 ps at the
       banks, 36.2 ps at the front
   * - targets of the revision's top
     - fail: bank 0 at 41.7 ps across levels
   * - compare-stage slack
     - pass, +76.4 ps
   * - clock wires of the revision
     - fail: ``_10734__region_1`` and ``delaynet_14_clk_core`` routed again (design review C17)
   * - flat timing, ``shift`` at SS and FF, both revisions; ``func`` at FF
     - pass
   * - flat timing, ``func`` at SS
     - fail: -1.3 ps in the base, -0.9 ps in the revision, ``u_bank2/op_credit`` into ``_29011_/ENA``

Not run or not ended
--------------------

- No run of the top with the release bars.
- ``make handoff`` of both revisions was started and had not ended when the run stopped.
- The revision's top's release run had not ended.
