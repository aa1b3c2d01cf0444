Run route-27: the top laid out again for the time base's per-bank pass counts (design review C23)
==================================================================================================

One fault remained in the top's time base at commit 839d984 (design review C23): after a long stall of
``res_ready``, headers every 10 to 14 cycles kept the four banks from being empty together for nine cycles in a row,
so no pass ended, and a header met the limit about 64,560 cycles after the drain. Commits 70e7120 and 010c789 mend
it in the top's RTL, so the top was laid out again from its synthesis. The build folder began empty
(``/var/cache/build-main`` on this machine; the earlier runs' folder was gone), and every stage was started by hand
in the order that ``scripts/signoff.sh`` gives, as listed under Builds. It is not one ``make signoff`` of one commit.

Time base
---------

The sequence of C23, at WINDOW_SHIFT 0: 200 headers every 90 to 110 cycles, 70 headers while ``res_ready`` is low,
a stall of 130,000 cycles, and then one header every 10 to 14 cycles, each stamped with the cycle of its transfer.
A pass counted one scrub for every two cycles in which all four banks were empty, from the ninth such cycle in a row,
which such headers never give. The samples taken while ``now`` stood in the stall went under the limit until 82,943
cycles after it, so a header met the limit about 64,560 cycles after the drain and waited for the pass that its own
hold let the idle banks complete.

Each bank now counts its own scrubs (``rtl/fpc_top.sv``, section PASSES). The top follows the bank's issue slots a
cycle late from the bank's sweep flag, its spine register (``spine_loads``, a new output of the dispatch), its queue
credits and its credit pulses: in a cycle in which the bank has no operation queued or arriving and issued none one
or three cycles earlier, the bank issues an idle scrub, and the top marks it. A marked scrub counts four cycles
later, once the credit pulses show that no operation issued three cycles after it (which cancels its write-back),
and only if the bank's copy of ``now_window`` had been updated twice since the pass began. The pass ends in the cycle
in which the last of the four banks reaches 316. Every term of the slot model is a register, so the bank's credit
pulse, which reaches the top late in the cycle, drives at most one gate before a register.

``test=stall_gap`` has two new sequences. The second gives each bank an operation every 12 cycles, so no bank is
empty for nine cycles in a row as the top sees it::

    RTL of 839d984 (scripts/pass_check_sim.sh on a copy, test=latency):
    ERROR ... 6 of 6991 results after a stall of 130,000 cycles with stamps on time, one header every 10 to 14
          cycles took more than 26 cycles, the longest 657 cycles for the header transferred at cycle 1437644
    ERROR ... 7 of 27982 results after a stall of 130,000 cycles with stamps on time, one header every 3 cycles in
          each bank in turn took more than 26 cycles, the longest 665 cycles for the header transferred at cycle 1678046

    RTL of 70e7120:
    latency: after a stall of 130,000 cycles with stamps on time, one header every 10 to 14 cycles, 7039 results,
          longest 20 cycles
    latency: after a stall of 130,000 cycles with stamps on time, one header every 3 cycles in each bank in turn,
          28193 results, longest 20 cycles

In the first 5,400 cycles after the drain, which the bench does not hold to the bound, the longest result was 20
cycles in both. The scrub pass check (``scripts/pass_check_sim.sh``) passes its seven runs at commit 010c789::

    bucket: 16 pass ends, window: 41, regs: 11, backpressure: 12, reverse: 3, latency: 2595, held_quiet: 2455;
    at least 316 current write-backs of a bank in a pass in every run

The fewest current write-backs of a bank in a pass equal the count at which the pass ends, 316: the top counts
exactly the scrubs that were written back and judged at or above the pass's base. ``tests/pass_check_bad.sh`` still
fails the check on passes of 201 scrubs. The four-state simulation and the mutant proofs pass on the new RTL, and
``signoff run --only lock,design,bench,mutants,coverage`` of the top passes, with survivors 90, 109 and 110 as
before. The first form of the counters, with part-selects of per-bank shift registers inside procedural loops,
stopped Icarus in the four-state simulation; commit 010c789 puts them in a generate block.

What the mend leaves: a bank that takes an operation in every one of its slots, one every second cycle, has no idle
slot, and its scrubs are only the forced ones, so no pass ends while that lasts. A header that meets the limit in
such a run, up to 82,944 cycles after a long stall, stops the run at dispatch and waits for one pass of the then idle
banks, about 650 cycles. The bench has no such sequence. This is found by reasoning and listed as open.

Layout
------

``make top-final`` ran at eight threads from the synthesis of commit 010c789 (20,332 cells against 19,986 before
the mend), on the partitions below. Global route left two G-cells with an overflow of one and a worst path of
-72.1 ps at SS, from ``time_budget`` through the limit's adder into ``limit_steady``; detailed route ended with no
violations. The routed repair ended at -9.4 ps of setup at SS, and the close stage at +6.5 ps, after stepping the
clock drivers of ``limit_steady`` and of the reorder skid registers one threshold slower (useful skew at SS).

A first release run of that top failed ``clocks`` on one register's edge::

    fail slew/func/TT: 103.62 ps (at most 60), op_class[6]$_DFF_P_/CLK; 1 of 6275 pins over

The routed repair had split three far registers of one leaf net onto a buffer at their centroid
(``clock_split_212348`` at x = 62.2 um), which left ``op_class[6]`` at x = 169.8 um on a 108 um wire, with an edge of
109.0 ps at SS on the close stage's extraction. That run was stopped. The close stage now gives every register whose
clock edge at SS is slower than sign-off's bar of 60 ps a buffer of its own halfway from its net's driver (section
FAR CLOCK SINKS of ``flow/scripts/close_fpc_top.tcl``; ``close_clock_sink_slew_ps`` in the top's settings). A first
form at 50 ps also buffered twelve registers whose edges passed, port registers among them, and was stopped before
its route; at 60 ps::

    Close: close_clock_sink_0, a BUFx12f_ASAP7_75t_L halfway from clock_split_112347, drives op_class\[0\]$_DFF_P_/CLK,
          whose clock edge was 60.7 ps at SS
    Close: close_clock_sink_1, a BUFx12f_ASAP7_75t_L halfway from clock_split_212348, drives op_class\[6\]$_DFF_P_/CLK,
          whose clock edge was 109.0 ps at SS
    Close useful skew (3 steps): SS setup 6.5 ps (TNS 0.0 ps), hold -5.7 ps
    Close hold buffers: SS setup 6.5 ps (TNS 0.0 ps), hold 5.0 ps
    Close: 29 cells changed or added, 58 nets routed again

The close stage's detailed route ended with no violations. The final reports give setup +6.5 ps and hold +5.5 ps at
SS, and +109.0 and +4.1 ps at FF. The cause, the routed repair's split of registers that stand far apart onto one
buffer, stays in ``flow/scripts/repair_routed.tcl``; the close stage mends its result.

.. image:: images/top_route27.png
   :alt: The top of run route-27 after the close stage: four banks, the spine between them, the front under the notch
         and the result stage below it, under the M8 and M9 straps

Builds
------

The close stage's change added two settings to ``flow/settings/fpc_top.tcl``, which make takes as a change to every
stage of the top; no earlier stage reads them, so the file's date was set back and only the close stage and the
stages after it ran again. Each OpenROAD session ran at its pinned thread count.

- ``make bank-final bank-views`` (eight threads) and ``make front-final front-views`` (six) from an empty build
  folder, at commit 839d984, whose partition sources equal this tree's. Their GDS have the SHA-256 of release-1.1's
  (``669c5f97ec8e22dd`` and ``6583c91b0749e4ab``).
- ``make top-final`` from synthesis at commit 010c789; the close stage and the stages after it again with the far
  clock sinks step.
- ``make eco-frr-bank`` (its route pinned at seven threads), which ends, as in route-26, on its clock-wire check
  (``2 differences, 950 nets identical, 3 leaves rerouted``); ``make eco-frr-top`` on this run's base top.

Sign-off
--------

Release runs (``signoff run signoff/NAME.toml --release``)::

    SIGNOFF PASS fpc_front: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS fpc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fpc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF FAIL fpc_bank_frr (not signed off): 27 passed; failed: routing, lvs, electrical; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL fpc_top_frr (not signed off): 30 passed; failed: levels; not applicable: antenna, rebuilt, faults

The front's run was made at commit 70e7120 and the bank's at 010c789, whose partition sources equal this tree's; the
top's at commit 323b0d0 and the revised bank's at 7179f95, whose pending rows for it are this tree's. Before the top's release run its record was renewed by ``signoff run --record --only
bench,size,placement,routing,power,slack,constrained,exceptions`` on the first close stage's database, and ``--only
power`` again once the bank's own run had finished: the first figure, 53.9 mW, counted each bank by its Liberty view
alone. The release run's ``record`` check passes against those figures (commit 7179f95); the second close stage added
two buffers. The revision's top had its record renewed the same way without ``bench`` and ``power`` (commit 323b0d0).

.. list-table::
   :header-rows: 1

   * - Top, sign-off figure
     - Route-26 (release)
     - Route-27 (release)
   * - setup at SS, TT, FF (ps)
     - +3.1, +100.9, +145.3
     - +6.5, +102.0, +151.6
   * - hold at SS, FF (ps)
     - +8.3, +4.1
     - +5.5, +4.0
   * - port skew at SS, FF (ps)
     - 24.9, 31.3
     - 37.2, 28.1
   * - clock slew at TT (ps)
     - 50.3
     - 52.2
   * - static drop VDD / VSS (%)
     - 1.08 / 0.78
     - 1.08 / 0.78
   * - power (mW)
     - 410.8
     - 411.1
   * - synthesized cells, cell area (um2), wire (um)
     - 19,986, 4,637, 318,560
     - 20,332, 4,671.5, 324,920

The revision's top fails ``levels`` alone, on the revised bank's run, which ``signoff/pending`` lists; its
``clocks`` check passes all 16 items, with the base top's port skew at FF (28.1 ps), and its ``record`` check passes.

The revised bank's misses are route-26's, item for item: 5 M2 shorts (``routing``), 4 shorts joining nets (``lvs``),
and the slew at ``_17763_/B`` of 530.2 ps and at ``wire7888/A`` of 445.3 ps at SS (``electrical``). Its GDS has the
SHA-256 ``548294814812fc65``.

Own checks
----------

Run by hand, as ``scripts/signoff.sh`` runs them, on this run's layouts (the top's after the second close stage)::

    pass  scan shift simulation (every chain of the three base netlists)
    pass  targets fpc_bank, fpc_front, fpc_top (SLVT 3.9% over all levels, 5,039 of 130,314 cells; top 7.6%;
          port skew across levels 34.4, 34.4, 35.1, 35.3 ps at the banks, 40.9 ps at the front)
    FAIL  flat timing base func SS (-12.3 ps, op_valid[0] into u_bank0/_19324_/ENA)
    pass  flat timing base func FF (hold +1.0 ps), shift SS, shift FF
    pass  compare-stage slack (+76.4 ps at SS into 170 compare registers)
    pass  mutant proofs (2 proved, on the RTL of commit 010c789)
    pass  targets of the revision's bank, front and top (port skew across levels 37.8, 37.8, 38.5, 39.1 ps at
          the banks, 40.9 ps at the front)
    FAIL  flat timing frr func SS (-11.4 ps on the same path as the base)
    FAIL  clock wires, revision (in make eco-frr-bank: 2 differences, as in route-26)
    pass  scan shift simulation, revision (every chain of the revised bank and top)

The front's port skew across levels rose from 34.7 to 40.9 ps, 0.8 ps inside the bar: its 1,172 top registers now
arrive from 558.8 to 611.5 ps.

Not run
-------

- One uninterrupted ``make signoff`` of one commit.
- The bank reset proofs (the bank's RTL is that of route-25) and the revision's mutant proofs. The revision's flat
  timing in the shift mode and in the func mode at FF ran only in its hand-off (below).
- The bench figures step of ``scripts/signoff.sh``.
- The integration notes' figures were not written again from this run's hand-off.

Hand-off
--------

``make -j 2 handoff-base`` after the top's release run, then ``make -j 2 handoff`` after the revision's (the
revision's steps that need no sign-off report had run beside them)::

    base: 1236 ports compared, 0 disagreements (readback_SS.rpt and readback_FF.rpt)
    base: drop VDD 1.08%, VSS 0.78% (ir.rpt); flat func SS FAIL (-12.3 ps), func FF, shift SS, shift FF PASS
    frr:  1236 ports compared, 0 disagreements at SS and FF
    frr:  flat func SS FAIL (-11.4 ps), func FF and shift FF FAIL (hold -0.5 ps, hdr_data[266] into
          u_front/u_skid.spare_data[217]), shift SS PASS
    HANDOFF REVISIONS: PASS

The revision's flat hold at FF, 0.5 ps short where the base keeps +1.0 ps on the same path into the front, is new in
this run and listed in ``signoff/pending``.
