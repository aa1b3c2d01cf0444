Run route-25: the top laid out again for the time base of design review C20 and C21
===================================================================================

Two faults of the top's time base changed its RTL (commits b9627bb and 5374fea; design review C20 and C21), so the
top was laid out again from its synthesis. The run began as ``make signoff`` of commit 5374fea, in an empty build folder
(``/var/cache/build-main`` on this machine) in which ``make bank-final bank-views`` and ``make front-final front-views``
had first written the partitions from the same partition sources, each OpenROAD session at its pinned thread count.
That top missed setup (below), so the ``make signoff`` was stopped after the partitions' sign-off runs, and the top was
built again from its synthesis at commit 432278b and then from its close stage at commit 2ec3f2c, by ``make
top-final`` in a checkout of each commit whose file dates were set back so that make took the partitions' stages as
they stood. It is not one ``make signoff`` of one commit.

Time base
---------

C20. At the end of a pass the samples took ``now`` and the limit rose two cycles later, while the hold of the
waiting header, decided against the old limit, still stood. ``now`` moved to the new limit, about 4,032 windows past
the header that it released, and the scrub then cleared entries that later headers with a longer delay found live::

    ERROR ... pass_release: returning flow 0 reverse got NEW over=0 sat=0 restart=1 v6=0 learned=1 dir=1 way=0 ...,
          expected MATCH in way 0 with opposite 181c5900000
    pass_release: longest result 568 cycles, for the header transferred 97104 cycles after the fall

A hold now counts only while the limit it was decided against stands (``limit_steady``).

C21. ``now`` held through a stall of ``res_ready`` while the samples went on, so a sample taken late in the stall went
under the limit when the timestamps had moved on by the stall as well. Stalls of 33,000 and 64,000 cycles at
WINDOW_SHIFT 0 made one lone header wait about 64,000 cycles after the drain::

    BENCH FAIL 6 of 1304 results after a stall of 33,000 cycles that follows stamps 1,000 windows late took more
          than 26 cycles, the longest 559 cycles
    ERROR ... 6 of 1301 results after a stall of 64,000 cycles with stamps on time took more than 26 cycles,
          the longest 575 cycles

``now`` now counts on while a header waits until it lies 2,048 windows past that header's timestamp. A first form
with only that change still made a header wait 565 and 575 cycles about 63,000 cycles after stalls of 100,000 and
130,000 cycles, since the old pass, 640 cycles in a row with every bank empty, never ends with lone headers every
100 cycles. A pass now counts the banks' idle scrubs across short idle runs and gives the samples the value of
``now`` at its start, and a register ``clock``, which never stops, lets ``now`` catch up after a stall once no header
is at dispatch. With lone headers every 90 to 110 cycles a pass ends about every 750 cycles.

.. list-table::
   :header-rows: 1

   * - Sequence (WINDOW_SHIFT 0)
     - RTL of d6d43f7
     - RTL of 5374fea
   * - Item 1 sequence (``test_pass_release``)
     - NEW on the returning flows, a wait of 568 cycles
     - MATCH, longest result 21 cycles
   * - Stall of 33,000 cycles after stamps 1,000 windows late (input A)
     - 6 of 1,304 results over 26 cycles, longest 559
     - longest 21 cycles
   * - Stall of 64,000 cycles, stamps on time (input B)
     - 6 of 1,301 over 26 cycles, longest 575
     - longest 20 cycles
   * - Stalls of 100,000 and 130,000 cycles (inputs C and C2)
     - not run
     - longest 21 and 20 cycles, none waited
   * - Stall of 192,000 cycles, then a quiet link (input D)
     - not run
     - longest 20 cycles

Layout
------

The top's first build from the synthesis of commit 5374fea, on the bank and front of this run, routed without
violations, but its routed repair ended at -54.8 ps of setup at SS and its routed ECO and threshold swaps at -41.3 ps
(TNS -461.8 ps), on the path from a bank's credit pulse into the clock-gate enables of the key skid's entries::

    254.2 ^ u_bank2/clk_core (fpc_bank)
    719.1 v u_bank2/op_credit (fpc_bank)
     ...  OA211, OR4, OAI21                       credit of the head's bank
   1017.8 ^ _19096_/Y (AND2x4)                     head_take
   1110.6 v _30518_/ENA (ICGx1)                    clock gate of u_skid.entry0
   -42.9   slack (VIOLATED)                        at global route

The pulse leaves the bank 465 ps after its clock pin, and the dispatch spent a returned credit in the same cycle.
Commit 432278b spends it from the next cycle (a round trip of five cycles; random flows stay at 1.0000, close reverse
goes from 0.9972 to 0.9948), and lets ``clock`` take a dispatched timestamp a cycle later, so the dispatch decision
drives no more loads than before the time-base change (design review C22). The first build was stopped after its
swap stage, and the top was built again from synthesis at commit 432278b:

.. list-table::
   :header-rows: 1

   * - Top, SS setup (flow's figures)
     - Build of 5374fea
     - Build of 432278b
   * - global route, worst path
     - -44.0 ps (reset to ``res_valid``), -42.9 ps (credit to skid clock gate)
     - -59.5 ps (``res_ready`` to ``u_regs.count_event``), no credit path among the worst
   * - after the routed repair
     - -54.8 ps (TNS -449.7 ps)
     - -7.4 ps (TNS -17.0 ps)
   * - after the close stage, final report
     - not run
     - +1.6 ps (``res_ready`` to ``u_reorder.skid0[55]``), hold +8.8 ps; FF +89.8 and +4.1 ps
   * - after the close stage of commit 2ec3f2c, final report
     - not run
     - +3.2 ps, hold +8.3 ps; FF +89.7 and +4.1 ps

A release run of this top's first close stage failed ``electrical`` on ``port_buffers``::

    fail port_buffers: 2 ports meet logic with no buffer or pad between: reg_addr[5], scan_in[8]

``reg_addr[5]`` ran straight into its port register's D pin and ``scan_in[8]`` into an SI pin, where earlier layouts
had a hold buffer on those nets. The close stage gave port buffers only to the two reset ports; it now gives one to
every signal input port whose net holds no buffer (commit 2ec3f2c)::

    Close: port_reg_addr_5_ buffers port reg_addr[5]
    Close: port_rst_core_n buffers port rst_core_n
    Close: port_rst_reg_n buffers port rst_reg_n
    Close: port_scan_in_8_ buffers port scan_in[8]
    Close: port_scan_mode buffers port scan_mode
    Close: 33 cells changed or added, 66 nets routed again

The settings file lost the close stage's list of ports in that commit, which make takes as a change to every stage of
the top; the checkout's file date for it was set back, since no earlier stage reads that list.

Partitions
----------

``make bank-final bank-views`` and ``make front-final front-views`` ran from an empty build folder, the bank at eight
threads and the front at six. The detailed route of the bank took 6,060 s beside the other jobs of this run. Their GDS
have the SHA-256 of release-1.1's (``669c5f97ec8e22dd`` and ``6583c91b0749e4ab``). Their sign-off runs under the
release bars, in the ``make signoff`` of commit 5374fea::

    SIGNOFF PASS fpc_front: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS fpc_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``lock`` was not applicable there because that checkout had no lock folder beside it. At commit 432278b a run of
``lock``, ``design`` and ``bench`` of each passed, with the close-reverse figure at 0.9948 against the record's 0.9972.

Sign-off of the top
-------------------

``signoff run signoff/fpc_top.toml --record --only design,bench,size,placement,routing,power,slack,exceptions`` on the
top of 432278b wrote its figures (commit c76cb6f), and the release run on the top of 2ec3f2c then read::

    FAIL  clocks       15 of 16 items passed
          fail port_skew/func/FF/clk_core: 0.045506 ns (at most 0.04165),
          u_core_reset_sync.second_stage$_DFF_PN0_/CLK at 0.3841, mean 0.3386; 1 of 200 port registers over
    FAIL  levels       0 of 2 items passed
          fail fpc_bank: build/signoff/fpc_bank/report.json says PASS, but changed since: rtl/fpc_top_dispatch.sv, rtl/fpc_top.sv
    PASS  record       19 of 19 items passed
    SIGNOFF FAIL fpc_top (not signed off): 28 passed; failed: clocks, levels; not applicable: frozen, antenna, rebuilt, faults

Every other check passes, ``electrical`` among them after the close stage's port buffers. Figures of the run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Route-24 (release)
     - Route-25 (release)
   * - setup at SS, TT, FF (ps)
     - +1.0, +89.6, +116.2
     - +3.2, +67.6, +90.2
   * - hold at SS, FF (ps)
     - +4.7, +4.3
     - +8.3, +4.1
   * - port skew at FF (ps)
     - 39.0
     - 45.5 (misses)
   * - static drop VDD / VSS (%)
     - 1.08 / 0.94
     - 1.08 / 0.78
   * - power (mW)
     - 411.9
     - 410.8
   * - cell area (um2), wire (um)
     - 4,429.7, 307,110
     - 4,636.7, 318,562
   * - synthesized cells
     - 19,179
     - 19,986

The port register over the bar is the core reset synchronizer's second stage: the close stage's FF pass stepped the
drivers above its leaf to SLVT and reported it still 45.6 ps from the mean::

    Port registers at FF: clkbuf_4_4__f_clk_core_regs to BUFx12f_ASAP7_75t_SL above clkbuf_leaf_121_clk_core_regs,
      worst of its 27 port registers now 47.3 ps from the mean
    Port registers at FF: u_core_reset_sync.second_stage$_DFF_PN0_ still 45.6 ps from the mean

The ``levels`` failure is the order of this run: the partitions' sign-off runs were those of 5374fea, and the bench
that they run reads the top's RTL, which 432278b changed. Both partitions were signed off again at commit 432278b under the release bars
(``SIGNOFF PASS fpc_front: 28 passed``, ``SIGNOFF PASS fpc_bank: 29 passed``, ``lock`` passing now), and
``signoff run signoff/fpc_top.toml --only levels`` then passed (2 of 2 items). The full release run of the top was not
repeated after them.

Own checks
----------

Run on the base layouts by the own-check part of ``scripts/signoff.sh``::

    pass  scan shift simulation
    pass  mutant proofs
    pass  bank reset proof
    pass  four-state simulation
    pass  scrub pass check
    pass  targets fpc_bank
    pass  targets fpc_front
    pass  targets fpc_top
    pass  compare-stage slack
    FAIL  flat timing base func SS
    pass  flat timing base func FF
    pass  flat timing base shift SS
    pass  flat timing base shift FF

Flat timing in the func mode at SS misses by 10.8 ps::

    FLAT revision=base mode=func corner=SS setup_wns=-10.8 hold_wns=4.9
      setup_worst=op_valid[2]$_SDFF_PN0_/QN->u_bank2/_19324_/ENA

    592.6 ^ op_valid[2]$_SDFF_PN0_/CLK        a leaf of the port registers' tree, after two clock_balance buffers
    669.6 v op_valid[2]$_SDFF_PN0_/QN
    761.1 ^ _29402_/Y (INVx1_ASAP7_75t_SL)    50.7 ps, into the bank's pin
   1219.5 ^ u_bank2/_19324_/ENA (ICGx1)      a clock gate inside the bank

The top's own view of the bank passes this path (sign-off's ``slack``), and route-24's top passed flat timing at
+1.5 ps. A close-stage step that sizes the top's cells on paths into the partitions against the flat view was not
written in this run, so the miss stands in ``signoff/pending``. The revision's own checks (scan shift, targets, clock
wires, flat timing) were not run on these layouts.

Not run
-------

- The revised bank was built again (``make eco-frr-bank``, route-23's ECO with the clock wires kept) and its clock-wire
  check failed as before (``2 differences, 950 nets identical, 3 leaves rerouted``). Its release run ends ``SIGNOFF FAIL fpc_bank_frr (not signed off): 27 passed; failed: routing, lvs, electrical``,
  as in route-23.
- The revision's top (``make eco-frr-top``) was made from this base top and its figures were recorded (``--record
  --only`` of the checks that give them; ``power`` again after the revised bank's and the front's runs had written
  their reports, 411.1 mW), but its release run was not started.
- The revision's hand-off and the revision's own checks were not run. ``make handoff-base`` ended on the base layouts
  (read-back 0 disagreements on 1,236 ports at SS and FF).
