Run route-26: a clock repeater for the core reset synchronizer, and the top's SIGNOFF PASS
==========================================================================================

Route-25's top missed port skew at FF by 3.9 ps on the core reset synchronizer's second stage, and the revision's
top, which keeps the base top's layout, missed in the same way::

    fpc_top_frr:clocks:port_skew/func/FF/clk_core: 0.045506 ns (at most 0.04165),
      u_core_reset_sync.second_stage$_DFF_PN0_/CLK at 0.3841, mean 0.3386; 1 of 200 port registers over

This run finds the cause on the routed top, adds a step to the close stage that mends it, and lays out and signs off
every configuration again in one build folder (``/var/cache/build-main`` on this machine). It is not one ``make
signoff`` of one commit: the stages were started by hand, in the order that ``scripts/signoff.sh`` gives, as listed
under Builds.

Cause
-----

The synchronizer's two flip-flops sit by the reset port at the die's left edge (x = 2.8 and 4.5 um), and their leaf
buffer ``clkbuf_leaf_121_clk_core_regs`` beside them hangs from ``wire7168``, a BUFx16f 150 um away at x = 154.4 um.
The clock path to the second stage at FF, from ``report_checks -format full_clock_expanded`` on the close stage's
database with the close stage's extracted wires::

    slew   delay  time
    11.2    17.2  341.2 ^ wire7168/Y (BUFx16f_ASAP7_75t_SL)
   128.5    42.5  383.7 ^ clkbuf_leaf_121_clk_core_regs/A (BUFx8_ASAP7_75t_SL)
    15.2    24.9  408.7 ^ clkbuf_leaf_121_clk_core_regs/Y (BUFx8_ASAP7_75t_SL)

The one wire takes 42.5 ps and gives the leaf buffer a 128 ps input slew, which costs it another 10 ps or so. The
close stage's FF pass had already stepped every driver above the leaf to SLVT, and its report ends with the register
still over::

    Port registers at FF: clkbuf_4_4__f_clk_core_regs to BUFx12f_ASAP7_75t_SL above clkbuf_leaf_121_clk_core_regs,
      worst of its 27 port registers now 47.3 ps from the mean
    Port registers at FF: clkbuf_3_2_0_clk_core_regs to BUFx12f_ASAP7_75t_SL above clkbuf_leaf_121_clk_core_regs,
      worst of its 89 port registers now 45.6 ps from the mean
    Port registers at FF: u_core_reset_sync.second_stage$_DFF_PN0_ still 45.6 ps from the mean

A first attempt moved such a register's clock pin to another leaf of the same clock domain (the same clock gates by
enable, the same root and inversion parity) whose driver lies within 30 um. On this top no other leaf of its domain lies within
52 um of the synchronizer (the nearer leaves are behind clock gates or on the register clock), so that step found
nothing::

    Port registers at FF: no leaf net within reach takes u_core_reset_sync.second_stage$_DFF_PN0_ within 37.7 ps of the mean

It was not kept.

Clock repeater
--------------

The close stage's FF pass (``flow/scripts/clock_ports_fpc_top.tcl``, commit 61a1558) now tries a repeater on the
wire into a leaf whose port registers stay beyond the bar less the margin, when the driver above lies more than
``close_clock_repeater_um`` (60 um) away: each of four clock buffers (BUFx8 and BUFx12f, LVT and SLVT) at 0.35, 0.5
and 0.65 of the way from the driver to the leaf, with placement estimates for the two nets. It keeps the try nearest
the mean that brings the leaf's port registers within the bar less the margin, moves no other port register below
the driver further out, and holds FF hold at the floor. The edit pass (``flow/scripts/close_fpc_top.tcl``) inserts it
after the start of its incremental route and routes both nets::

    Port registers at FF: BUFx12f_ASAP7_75t_SL at 0.35 of the way from wire7168 to clkbuf_leaf_121_clk_core_regs
      puts its port registers 2.8 ps from the mean, hold -1.6 ps
    Port registers at FF: clock_repeater_0, a BUFx12f_ASAP7_75t_SL at (101.71, 109.48) um above
      clkbuf_leaf_121_clk_core_regs, puts its port registers 2.8 ps from the mean
    Close: clock_repeater_0, a BUFx12f_ASAP7_75t_SL at (101.71, 109.48) um, drives clkbuf_leaf_121_clk_core_regs from net7156
    Close: 34 cells changed or added, 68 nets routed again

The estimate was optimistic: all twelve tries read the same figure per cell, and the routed wires put the second
stage 31.3 ps after the mean, not 2.8 ps. That is 10.3 ps inside the bar. The FF hold of -1.6 ps in the pass is the
value before the close stage's FF hold buffers, which bring it to +4.1 ps. The close stage's detailed route ended
with no violations.

.. image:: images/top_route26.png
   :alt: The top of run route-26 after the close stage: four banks, the spine between them, the front under the notch
         and the result stage below it, under the M8 and M9 straps

Builds
------

Each OpenROAD session ran at its pinned thread count except where noted.

- ``make bank-final bank-views`` (eight threads) and ``make front-final front-views`` (six) from an empty build folder,
  at commit 915ce99. Their GDS have the SHA-256 of release-1.1's (``669c5f97ec8e22dd`` and ``6583c91b0749e4ab``).
- ``make top-final`` (eight threads) from synthesis at commit 915ce99, with the leaf-move attempt above in the close
  stage, which changed nothing; then the close stage and the stages after it again at commit 61a1558 (its comments
  were reworded after the run; the code is the one that ran).
- ``make eco-frr-bank`` at seven threads, where ``make signoff`` runs it at eight; its sign-off figures equal
  route-25's (below). ``make eco-frr-top`` at commit 6be849d, on this run's base top.

Sign-off
--------

Release runs (``signoff run signoff/NAME.toml --release``)::

    SIGNOFF PASS fpc_front: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS fpc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fpc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF FAIL fpc_bank_frr (not signed off): 27 passed; failed: routing, lvs, electrical; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL fpc_top_frr (not signed off): 30 passed; failed: levels; not applicable: antenna, rebuilt, faults

The revision's top fails ``levels`` alone, on the revised bank's run (``build/signoff/fpc_bank_frr/report.json says
FAIL``), which ``signoff/pending`` lists; its ``clocks`` check passes all 16 items, with the same port skew at FF as the
base top (31.3 ps), and its ``record`` check passes (20 of 20 items).

The front's run was made in a tree of commit 915ce99 with the close-stage changes to the top uncommitted, which no
input of the front reads; the others at commit 6be849d. A first release run of the top at commit 61a1558 was stopped
once ``clocks`` failed on its pending row, under which nothing failed any more (``nothing fails under the pending
row fpc_top:clocks: remove the row``); commit 6be849d removed the row. The top's ``record`` check passes against the
figures recorded at commit c76cb6f (19 of 19 items).

.. list-table::
   :header-rows: 1

   * - Top, sign-off figure
     - Route-25 (release)
     - Route-26 (release)
   * - setup at SS, TT, FF (ps)
     - +3.2, +67.6, +90.2
     - +3.1, +100.9, +145.3
   * - hold at SS, FF (ps)
     - +8.3, +4.1
     - +8.3, +4.1
   * - port skew at SS, FF (ps)
     - not read, 45.5 (misses)
     - 24.9, 31.3
   * - clock slew (ps)
     - 50.3
     - 50.3
   * - static drop VDD / VSS (%)
     - 1.08 / 0.78
     - 1.08 / 0.78
   * - power (mW)
     - 410.8
     - 410.8
   * - cell area (um2), wire (um)
     - 4,636.7, 318,562
     - 4,637, 318,560

The revised bank's misses are route-25's, item for item: 5 M2 shorts (``routing``), 4 shorts joining nets (``lvs``),
and the slew at ``_17763_/B`` of 530.2 ps and at ``wire7888/A`` of 445.3 ps at SS (``electrical``); its clock-wire
check fails as before (``2 differences, 950 nets identical, 3 leaves rerouted``). ``signoff/pending`` lists them
(design review C17).

Own checks
----------

Run by hand, as ``scripts/signoff.sh`` runs them, on this run's layouts::

    pass  scan shift simulation (every chain of the three base netlists)
    pass  targets fpc_bank, fpc_front, fpc_top (SLVT 3.8% over all levels, 4,945 of 130,100 cells; top 7.3%;
          port skew across levels 34.1, 35.2, 35.5, 35.9 ps at the banks, 34.7 ps at the front)
    FAIL  flat timing base func SS (-10.8 ps, op_valid[2] into u_bank2/_19324_/ENA, as in route-25)
    pass  flat timing base func FF, shift SS, shift FF
    pass  compare-stage slack (+76.4 ps at SS into 170 compare registers)
    pass  targets of the revision's bank, front and top (port skew across levels 38.2, 38.5, 39.6, 39.2 ps at
          the banks, 34.7 ps at the front)
    FAIL  flat timing frr func SS (-9.6 ps on the same path as the base)
    pass  flat timing frr func FF, shift SS, shift FF
    FAIL  clock wires, revision (in make eco-frr-bank: 2 differences, as in route-25)
    pass  scan shift simulation, revision (every chain of the revised bank and top)

The revision's port skew across levels had missed at 41.8 ps in route-24; ``signoff/pending`` no longer lists it.

Not run
-------

- The mutant proofs, the bank reset proofs, the four-state simulation and the scrub pass check: they read the RTL,
  which has not changed since route-25, where they passed.
- The bench figures step of ``scripts/signoff.sh``.
- The hand-off (``make handoff-base``, ``make handoff-frr``) on this run's layouts.
