Run route-22: the time base's lead and catch-up, scan_en into chain 8, and the revision's ECO to the end
=========================================================================================================

This run takes on three faults: entries that aged past 16,384 windows during a stall of ``res_ready`` matched again
(mended), ``scan_en`` reached chain 8 with no timing check (now timed, and missing), and the fast-reroute ECO that keeps
the clock wires had not been run to the end (run, and missing). It ran in two build folders, and it is not a clean
``make signoff`` of one commit:

- A ``make signoff`` of commit b7c1ed9 in a fresh clone with an empty build folder, whose partitions had been built
  there from commit 577eefc with the same inputs. Their GDS equals release-1.1's (``669c5f97ec8e22dd`` and
  ``6583c91b0749e4ab``, the first 16 hex digits of SHA-256), and both end SIGNOFF PASS under the release bars. Its top
  (the third build below) missed setup, so the run was stopped after the revised bank's route; its revised bank is the
  last attempt in the table of the revision.
- The build folder of route-21, whose bank and front are the same layouts, for the tops and the earlier attempts of the
  revision's ECO. The last top (commit 76d23aa) was built there from its synthesis.

Every OpenROAD session ran at its pinned thread count (eight, six for the front, seven for the revision's detailed
route).

Fault before the mend
---------------------

- Aging past 16,384 windows. ``test_held_aging`` (in the ``test=held_quiet`` run) follows the sequence: 32-cycle
  windows and IDLE_WINDOWS = 8191, five flows, 352,000 quiet cycles, 68 new flows against a held ``res_ready`` (one
  waiting at dispatch), 192,000 more cycles, the five flows' second headers, and ``res_ready`` raised 2,000 cycles
  later. With the RTL of commit 577eefc::

      ERROR ... result of header 224 (aging flow 0 reverse, ...): expected 03c00000000026d0 (NEW ... restart=1 ...
        learned=1 ... opp=15/00000/00000 ...), seen 00539c8c000026c5 (MATCH over=1 sat=0 restart=0 ... learned=1 ...)
      (the same for the other four flows)

  With the new time base all twelve runs pass, ``test_held_quiet`` included.
- ``scan_en`` into chain 8. The shift constraints of route-21 held the 62 SE pins of chain 8 and its clock gate at 1
  by case analysis, so no mode timed them. Timing ``scan_en`` at ``clk_reg`` into them, with false paths through
  ``scan_en`` between the clocks, failed sign-off's ``constrained`` check on route-21's top (``no bound on the paths
  to _25154_/SE, reg_ack$_SDFF_PN0_/SE and 60 more``), so a bound had to be met physically.

Time base
---------

The new time register never goes back, and stays within 2,048 windows of a base that moves only once every bank's
scrub has visited every bucket (specification, sections Time base and Scrub). Three builds of the top:

.. list-table::
   :header-rows: 1

   * - Build
     - Finding
     - Change
   * - first (1684dc0, dff0df7)
     - placement 193.6 ps short at SS into the lead test's register: the next head's timestamp comes from the front
       through the skid's bypass, and a 32-bit subtraction followed it
     - the limit is a register, and the test is two comparisons written as trees of two-bit groups (548fbad)
   * - second (548fbad)
     - routed repair from -129.2 ps (TNS -28.7 ns) to -27.4 ps at SS; final +1.5 ps setup, but hold -4.7 ps at SS
       (period and catch-up counters into the skid's entries, left by the routed ECO as setup-critical) and -9.4 ps
       at FF (``res_ready`` to ``res_data``); the swap stage's pass for hold at FF stopped on an OpenSTA assertion
       (``std::vector`` index in ``sta::TableBlock<Edge>``) when it read a path found before its first swaps
     - the gate and the hold of a waiting head are registers loaded from next values, and the swap pass finds each
       endpoint's path when its turn comes (ce5cf22)
   * - third (ce5cf22, in the clean build)
     - hold closed (+1.1 ps at SS, +1.2 ps at FF), but setup -23.5 ps at SS from the front's ``key_timestamp`` through the
       skid's bypass and the comparison trees into ``head_open``, and -14.2 ps from ``head_timestamp`` through the
       subtraction that moved ``now`` up
     - a new head from the skid's bypass fits at once only on an equality of 4,096-cycle blocks with ``now``; one from
       the skid's entry register gets the exact test; ``now`` moves up by the comparison trees (76d23aa)
   * - fourth (76d23aa)
     - flow's final report: setup +11.1 ps at SS, hold +6.4 ps at SS and +5.1 ps at FF; routed repair from -57.2 ps
       (TNS -3.0 ns) to -18.4 ps, +10.1 ps after the routed ECO's threshold swaps
     - sign-off below

The bench's lead and catch-up checks (``test_held_lead``) catch mutation survivor 92 of the first mutation run.
Survivors 102 and 110, in the comparison of ``now`` with half the counter's range past the base, change no port: a
probe over all twelve runs kept ``now`` within the lead above the base, and no sequence that the interface allows
takes it near 2^31 past it. They stay listed.

Scan enable of chain 8
----------------------

At global placement the top now moves the 62 enables of chain 8 and its clock gate onto a net behind one BUFx6f
(``Scan enable branch: 62 enables on clk_reg``), and the shift constraints time them under the register crossing's
833 ps bound. They miss it: the repair's buffering of ``scan_en`` put the branch buffer's input at the end of a chain of
about forty buffers, 2.6 ns from the port at SS, and the bound cannot be met in any case, since the port budget's
arrival counts from the reference register's clock (0.60 ns) plus 330 ps, past the bound's required time of 0.75 ns::

    fail setup/shift/SS: -2.0708 ns (at least 0), scan_en to request_address[2]$_DFF_P_/SE; 62 of 20122 endpoints miss
    fail setup/shift/FF: -0.99389 ns (at least 0), scan_en to request_address[2]$_DFF_P_/SE; 62 of 20122 endpoints miss

Fast-reroute revision
---------------------

Each attempt ran the patch, the guides and the detailed route on the base bank of route-21:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Violations by pass
     - Reading
   * - route-21 (no padding)
     - first route 17,876 ... 30 at pass 15; second route stopped at 32
     - 58 new cells packed to 91% of an 8 by 5 um window just above the half-density strip, where 92 new cells start
   * - padding of two sites on either side of each new logic cell
     - first route 17,156, 2,888, 1,934, 761, 367, 270, 209, 164, 121, 65, 45, 21, 11, 10, 10; second route 20 down
       to 10, kept from about pass 25 to pass 60
     - the same band at 85%; two of the ten against clock wires (``clk_core``, ``delaynet_14_clk_core``), the rest
       against the supply rails or signal wires on M2 and M3
   * - padding, and the strip's cells spread over sixteen rows above it
     - first route 18,418, 2,884, ..., 224, 217, 180, ..., 21, 20, 20, 16 at pass 15
     - worse; not kept
   * - padding, second route to pass 24, then the clock nets among the violations' sources released and routed
       again (b7c1ed9, in the clean build)
     - first route as in the padding attempt, pass for pass; second route 20, 20, 20, 19, 19, 17, 17, 16, 16, ... 10;
       released ``_10734__region_1`` and ``delaynet_14_clk_core``; third route 10 throughout (route 4,166 s in all)
     - the same 10 violations: six M3 spacings to VDD or VSS and four shorts, at x 64 to 73 um and y 50 to 53 um, and
       one M5 short beside ``delaynet_14_clk_core`` at (88.8, 85.1) um

The revised bank is therefore not signed off, and the revision's top was not made on the new base top.

Top sign-off
------------

``signoff run --record`` of the fourth top (commit 76d23aa), stopped after 771 s when the two misses were known::

    FAIL  slack        39 of 42 items passed
    FAIL  ir           0 of 2 items passed
            fail drop/VSS: 1.5361 % (at most 1.2), 10.8 mV at wire11334 (226.908, 1.08)
            fail drop/VDD: 2.5231 % (at most 1.2), 17.7 mV at wire11334 (226.908, 0.81)
    PASS  lock, design, size, structure, placement, bench, equiv, crossings, grid, coverage, parasitics, electrical,
          corners, power, routing, macros, gatesim, clocks, constrained, exceptions, sdc, rtl, lvs

``drc``, ``levels``, ``goals``, ``faults`` and ``record`` had not ended. The drop sits at two BUFx16f repeaters
(``wire11333``, ``wire11334``) in the first two rows along the bottom edge, under the result ports; the 140 instances
below 0.6895 V all stand on the rail between those rows near x = 226 um.

A new top-only stage after the swap stage (``flow/scripts/edge_fpc_top.tcl``, ``5_6_edge``) moves every repair buffer
of drive 12 or more out of the first rows and routes its nets again. Over the first four rows, with the legalizer's
default reach, five of eight buffers found no site; over the first row alone it moved only ``wire11333``, into the
second row beside ``wire11334``. Over the first three rows with a reach of 2,000 sites and 400 rows it moved seven
(``wire11333`` and ``wire11334`` to x = 156 um, rows 4 to 7), the route ended with no violation, and the flow's final
report kept its figures (+11.1 ps of setup at SS, +6.4 ps of hold at SS and +5.0 ps at FF). Its recording sign-off::

    FAIL  slack        39 of 42 items passed
            fail setup/shift/SS: -2.0708 ns (at least 0), scan_en to request_address[2]$_DFF_P_/SE; 62 of 20122 endpoints miss
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    FAIL  levels       0 of 2 items passed
            fail fpc_bank: build/signoff/fpc_bank/report.json says PASS, but changed since: rtl/fpc_top_dispatch.sv, ...
    SIGNOFF FAIL fpc_top (not signed off): 27 passed; failed: slack, levels; not applicable: frozen, antenna, rebuilt,
    faults, record

The partitions' sign-off reports of that build folder predated the top's RTL changes, which their benches read. Release
runs of ``fpc_bank`` and ``fpc_front`` there on the current sources then ended SIGNOFF PASS (29 and 28 checks, the
same figures), and ``signoff run --only levels`` of the top passed (2 of 2 items).

The worst drop in sign-off's voltage files is now 1.07% on VDD, at the reorder memory, and 0.91% on VSS.

.. image:: images/top_route22.png
   :alt: The top of run route-22 after detailed routing, the routed ECO and the swap stage

Own checks
----------

Run one by one with the commands of ``make signoff`` on the base layouts (the fourth top before the edge stage, with
the signed-off bank and front). After the edge stage, the top's targets, its scan shift simulation and flat timing in
both modes ran again and gave the same results and figures:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift simulation
     - PASS, every chain of the three final netlists: chains 0 to 7 hold 3,317 to 3,323 flip-flops, chain 8 holds 61
   * - mutant proofs, bank reset proof, four-state simulation (``rtl/``)
     - PASS
   * - targets ``fpc_bank``, ``fpc_front``, ``fpc_top``
     - PASS; SLVT 3.2% over all levels (4,054 of 127,637 cells), top 4.7%; channels 10.02 um; port skew across levels
       35.8, 41.6, 35.3 and 35.1 ps at the banks and 27.0 ps at the front (limit 41.65)
   * - compare-stage slack
     - PASS, +76.4 ps (bank unchanged from release-1.1)
   * - flat timing, ``func`` SS / FF
     - PASS; setup +4.8 / +161.2 ps, hold +6.4 / +4.4 ps
   * - flat timing, ``shift`` SS / FF
     - FAIL on the same 62 paths from ``scan_en`` into chain 8: setup -2,069.6 / -1,000.0 ps; hold +6.4 / +4.4 ps

What was not run
----------------

- A clean ``make signoff`` (and ``make handoff``) of one commit with all five configurations.
- A release run of the top, and the revision's sign-offs, top, own checks and hand-off. The top's recording run wrote
  its figures to ``runs/signoff.csv``; they were not kept, since the top does not pass, and the file still holds
  route-21's top.
