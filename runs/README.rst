Runs
====

Each row is one run of the flow from committed files, at eight threads. WNS, TNS and hold are at SS with the flow's
functional constraints, 5% derates and 25 ps setup uncertainty; hold before the clock tree is with ideal clocks and is
repaired after the tree. Routed rows give the final extracted figures, hold at SS with FF in brackets, and where a
sign-off run exists its figures. Area is standard-cell area without taps. Records of the runs that decided something are beside
this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - place-1
     - bd4e443
     - fpc_bank
     - placement
     - +38.3
     - 0
     - -11.3
     - not routed
     - not routed
     - 2,403
   * - place-1
     - bd4e443
     - fpc_front
     - placement
     - +68.4
     - 0
     - -10.5
     - not routed
     - not routed
     - 2,986
   * - place-1
     - bd4e443
     - fpc_top
     - placement
     - +12.3
     - 0
     - -3.9
     - not routed
     - not routed
     - 3,187
   * - place-2
     - 0b92902
     - fpc_bank
     - placement
     - +48.8
     - 0
     - -11.5
     - not routed
     - not routed
     - 2,402
   * - place-2
     - 0b92902
     - fpc_front
     - placement
     - +68.5
     - 0
     - -9.5
     - not routed
     - not routed
     - 2,989
   * - place-2
     - 0b92902
     - fpc_top
     - placement
     - +11.6
     - 0
     - -3.3
     - not routed
     - not routed
     - 3,190
   * - route-1
     - 0b92902
     - fpc_bank
     - global route (stopped in repair)
     - -229.9
     - -593.9
     - not measured
     - 78 cells over by 1 to 3 tracks
     - not routed
     - 2,402
   * - route-2
     - 71c9d4b
     - fpc_bank
     - GDS and views
     - -62.2
     - -257.8
     - -67.9 (FF -98.7)
     - none
     - 0
     - 3,043
   * - route-2
     - 71c9d4b
     - fpc_front
     - GDS, views, sign-off
     - -2.0
     - -5.5
     - +21.2 (FF -2.4)
     - none
     - 0
     - 3,553
   * - route-3
     - bf50c79
     - fpc_bank
     - GDS, views, sign-off
     - -135.0
     - -509.7
     - -78.1 (FF -90.7)
     - none
     - 0
     - 2,958
   * - route-3
     - bf50c79
     - fpc_front
     - GDS, views, sign-off
     - -1.7
     - -1.7
     - +21.8 (FF -4.8)
     - none
     - 0
     - 3,553
   * - route-3
     - 6bf0639
     - fpc_top
     - global route; detailed route stopped (DRT-0255 at two result pins)
     - -124.9
     - -42,033
     - -41.0
     - congested (report holds 20,000 entries)
     - not routed
     - not measured
   * - route-4
     - 6ab615f
     - fpc_bank
     - GDS, views, sign-off
     - -17.7
     - -46.8
     - -48.0 (FF -64.7)
     - one track in about 270 cells
     - 0
     - 3,074
   * - route-4
     - 6ab615f
     - fpc_top
     - GDS, sign-off
     - -20.0
     - -137.4
     - -9.0 (FF -14.1)
     - three cells
     - 1
     - 3,918
   * - route-5
     - abcfd2b
     - fpc_bank
     - routed repair, GDS, views, sign-off
     - -28.2
     - -250.6
     - +18.2 (FF -0.7)
     - one track in about 270 cells (route-4's global route)
     - 0
     - 3,135
   * - route-5
     - abcfd2b
     - fpc_front
     - routed repair, GDS, views, sign-off (PASS)
     - +4.7
     - 0
     - +23.9 (FF +4.3)
     - none (route-3's global route)
     - 0
     - 3,562
   * - route-5
     - abcfd2b
     - fpc_top
     - GDS, sign-off
     - +1.4
     - 0
     - +5.1 (FF +2.1)
     - 512 entries of one track
     - 0
     - 3,838
   * - route-6
     - 9ab0388
     - fpc_bank
     - routed ECO, GDS, views, sign-off
     - +9.5
     - 0
     - +18.2 (FF +5.1)
     - none new (route-4's global route)
     - 0
     - 3,135
   * - route-6
     - 9ab0388
     - fpc_top
     - GDS, sign-off
     - +10.0
     - 0
     - +14.7 (FF +5.0)
     - 6 entries
     - 0
     - 3,955
   * - route-7
     - 616329d
     - fpc_bank
     - routed ECO with slew repeaters, GDS, views, sign-off (PASS)
     - +9.8
     - 0
     - +18.3 (FF +2.1)
     - none new (route-4's global route)
     - 0
     - 3,136
   * - route-7
     - 616329d
     - fpc_top
     - GDS, sign-off
     - -3.0
     - -4.2
     - +18.4 (FF +5.1)
     - 10 entries
     - 0
     - 3,981
   * - route-8
     - 0676292
     - fpc_top
     - routed ECO, stopped (withdrawn)
     - -28.2 (flow's extraction)
     - -1,245.9
     - +15.8 (FF +1.9)
     - 4 entries
     - -
     - -
   * - route-9
     - 6a971c1
     - fpc_top
     - GDS, sign-off (OPEN on slack)
     - -5.7
     - -44.2
     - +13.8 (FF -3.1)
     - 15 entries
     - 0
     - 3,987
   * - route-10
     - 318003b without the buffer move
     - fpc_top
     - GDS (from route-9's routed database); sign-off stopped after timing
     - -1.8
     - -2.5
     - +13.8 (FF +4.6)
     - 15 entries
     - 0
     - not read
   * - route-11
     - 318003b
     - fpc_top
     - GDS (from route-9's routed database), sign-off (PASS)
     - +9.5
     - 0
     - +13.8 (FF +4.7)
     - 15 entries
     - 0
     - 4,018
   * - route-12
     - e76a520 (withdrawn)
     - fpc_top
     - GDS (from route-9's routed database); sign-off stopped after electrical failed
     - +12.5
     - 0
     - +8.3 (FF +1.5)
     - 15 entries
     - 0
     - not read
   * - route-13
     - 06fa4be
     - fpc_top
     - GDS (from route-9's routed database), sign-off (PASS)
     - +13.3
     - 0
     - +13.5 (FF +4.9)
     - 15 entries
     - 0
     - 4,022
   * - route-14
     - 76c5496
     - fpc_bank
     - from synthesis: GDS, views, sign-off (PASS)
     - +9.8
     - 0
     - +18.3 (FF +2.1)
     - 270 entries
     - 0
     - 3,136
   * - route-14
     - 76c5496
     - fpc_front
     - from synthesis (six threads): GDS, views, sign-off (PASS)
     - +4.7
     - 0
     - +23.9 (FF +4.3)
     - none
     - 0
     - 3,562
   * - route-14
     - 76c5496
     - fpc_top
     - from synthesis: GDS, sign-off (PASS)
     - +2.5
     - 0
     - +10.5 (FF +5.0)
     - 9 entries
     - 0
     - 4,001
   * - route-15
     - d7a3ff7
     - fpc_top
     - ECO and final stage on route-14's repaired database, sign-off (PASS)
     - +2.5
     - 0
     - +10.5 (FF +5.0)
     - 9 entries
     - 0
     - 4,002

   * - route-16
     - 0180ae2
     - fpc_bank (fast-reroute revision)
     - patch on route-14's routed bank, global route; detailed route stopped
     - -227.4 (new paths)
     - not read
     - not read
     - not read
     - 853 (stopped)
     - not read
   * - route-17
     - 8c31649 and scratch route scripts
     - fpc_bank (fast-reroute revision)
     - route-16's patch, every wire routed again; detailed route stopped
     - -206.3 (new paths +25.3)
     - -257.9
     - FF -30.5
     - 75 entries
     - 1 (stopped)
     - not read
   * - route-18
     - 3ad01a0
     - fpc_bank (fast-reroute revision)
     - route-16's patch, mixed guides, every wire routed again, routed ECO, sign-off (PASS)
     - +10.7
     - 0
     - +13.4 (FF +1.0)
     - not read
     - 0
     - 3,182.5 (sign-off's figure)
   * - route-19
     - 15b96d9
     - fpc_top (both revisions)
     - rebuilt from synthesis with live reserved nets and partition pin drivers, routed clock passes, sign-off of all five configurations (PASS)
     - +7.0
     - 0
     - +13.2 (FF +4.6)
     - not read
     - 0
     - 4,009.1 (sign-off's figure)
   * - release-1.0
     - f9b252c
     - fpc_bank
     - clean clone to GDS, release sign-off (PASS)
     - +9.8
     - 0
     - +18.3 (FF +2.1)
     - not read
     - 0
     - 3,136.2 (sign-off's figure)
   * - release-1.0
     - f9b252c
     - fpc_front
     - clean clone to GDS, release sign-off (PASS)
     - +4.7
     - 0
     - +23.9 (FF +4.3)
     - not read
     - 0
     - 3,562.0 (sign-off's figure)
   * - release-1.0
     - f9b252c
     - fpc_top
     - clean clone to GDS, release sign-off (PASS), hand-off views
     - +7.0
     - 0
     - +13.2 (FF +4.6)
     - not read
     - 0
     - 4,009.1 (sign-off's figure)
   * - release-1.0
     - f9b252c
     - fpc_bank (fast-reroute revision)
     - clean clone to GDS, release sign-off (PASS)
     - +10.7
     - 0
     - +13.4 (FF +1.0)
     - not read
     - 0
     - 3,182.5 (sign-off's figure)
   * - release-1.0
     - 49ccf23
     - fpc_top (fast-reroute revision)
     - the base top's database with the revised bank's abstract swapped in, release sign-off (PASS), hand-off views
     - +7.0
     - 0
     - +13.2 (FF +4.6)
     - not read
     - 0
     - 4,009.1 (sign-off's figure)
   * - route-20
     - cfbc928
     - fpc_front
     - release-1.0's routed database, threshold swaps of 126 header-input hold buffers, sign-off (PASS)
     - +4.7
     - 0
     - +23.9 (FF +4.3)
     - not read
     - 0
     - 3,562.0 (sign-off's figure)
   * - route-20
     - cfbc928
     - fpc_top (both revisions)
     - rebuilt from the floorplan on the front's new views, threshold swaps of 151 cells into the partitions, sign-off of both revisions (PASS), hand-off views
     - +11.9
     - 0
     - +11.3 (FF +4.5)
     - not read
     - 0
     - 4,002.6 (sign-off's figure)
   * - release-1.1
     - b5a9f54
     - fpc_bank
     - clean clone of release 1.1 to GDS in one ``make signoff``, release sign-off (PASS), the same layout as release-1.0
     - +9.8
     - 0
     - +18.3 (FF +2.1)
     - not read
     - 0
     - 3,136.2 (sign-off's figure)
   * - release-1.1
     - b5a9f54
     - fpc_front
     - the same run, release sign-off (PASS), the same layout as route-20
     - +4.7
     - 0
     - +23.9 (FF +4.3)
     - not read
     - 0
     - 3,562.0 (sign-off's figure)
   * - release-1.1
     - b5a9f54
     - fpc_top
     - the same run, release sign-off (PASS), hand-off views, the same layout as route-20
     - +11.9
     - 0
     - +11.3 (FF +4.5)
     - not read
     - 0
     - 4,002.6 (sign-off's figure)
   * - release-1.1
     - b5a9f54
     - fpc_bank (fast-reroute revision)
     - the same run, release sign-off (PASS), the same layout as release-1.0
     - +10.7
     - 0
     - +13.4 (FF +1.0)
     - not read
     - 0
     - 3,182.5 (sign-off's figure)
   * - release-1.1
     - b5a9f54
     - fpc_top (fast-reroute revision)
     - the same run, release sign-off (PASS), hand-off views, the same layout as route-20
     - +11.9
     - 0
     - +11.3 (FF +4.5)
     - not read
     - 0
     - 4,002.6 (sign-off's figure)
   * - route-21
     - 5853fbc to 0238157
     - fpc_bank
     - rebuilt from the floorplan, GDS equal to release-1.1's, release sign-off (PASS) after the shift mode's record
     - +9.8
     - 0
     - +18.3 (FF +2.1)
     - not read
     - 0
     - 3,136.2 (sign-off's figure)
   * - route-21
     - 5853fbc to 0238157
     - fpc_front
     - rebuilt from the floorplan, GDS equal to release-1.1's, release sign-off (PASS) after the shift mode's record
     - +4.7
     - 0
     - +23.9 (FF +4.3)
     - not read
     - 0
     - 3,562.0 (sign-off's figure)
   * - route-21
     - 5853fbc to f040d93
     - fpc_top
     - rebuilt on the new RTL, then from the routed repair, routed ECO and swap stage for their fixes; sign-off with
       ``--record`` (PASS)
     - +10.1
     - 0
     - +12.0 (FF +0.4)
     - not read
     - 0
     - 3,932.6 (sign-off's figure)
   * - route-21
     - ac2ba1a
     - fpc_bank (fast-reroute revision)
     - the ECO with clock wires kept, stopped in its detailed route (32 violations after 31 passes)
     - not reached
     - not reached
     - not reached
     - not read
     - 32
     - not reached
   * - route-22
     - b7c1ed9 (partitions from 577eefc)
     - fpc_bank, fpc_front
     - make signoff in a fresh clone, GDS equal to release-1.1's, release sign-off (PASS)
     - +9.8, +4.7
     - 0
     - +18.3 (FF +2.1), +23.9 (FF +4.3)
     - not read
     - 0
     - 3,136.2, 3,562.0 (sign-off's figures)
   * - route-22
     - ce5cf22
     - fpc_top
     - the same make signoff; setup missed at SS in the flow's final report, run stopped
     - -23.5
     - not read
     - +1.1 (FF +1.2)
     - not read
     - 0
     - not read
   * - route-22
     - 76d23aa
     - fpc_top
     - from synthesis in the build folder of route-21; sign-off with ``--record`` stopped on two misses (``slack`` in
       the shift mode, ``ir``)
     - +11.1 (flow's final report)
     - 0
     - +6.4 (FF +5.1)
     - not read
     - 0 (router)
     - not read
   * - route-22
     - b7c1ed9
     - fpc_bank (fast-reroute revision)
     - the ECO with clock wires kept and padding, three routes; stopped after the routed ECO
     - not read
     - not read
     - not read
     - not read
     - 10
     - not read
   * - trial-23
     - 0a2304f (before the registered budget)
     - fpc_top
     - from synthesis on route-22's partitions; final report only
     - -33.4
     - -87.8
     - +5.8 (FF +2.0)
     - not read
     - 0 (router)
     - not read
   * - route-23
     - b9c8443
     - fpc_bank, fpc_front
     - layouts of route-22 (GDS equal to release-1.1's); release sign-off (PASS)
     - +9.8, +4.7
     - 0
     - +18.3 (FF +2.1), +23.9 (FF +4.3)
     - not read
     - 0
     - 3,136.2, 3,562.0 (sign-off's figures)
   * - route-23
     - dc12835, 56dd7de
     - fpc_top
     - from synthesis on those partitions, through the close stage; sign-off with ``--record`` (FAIL on ``ir`` and ``clocks``)
     - +0.4 (sign-off)
     - 0
     - +4.5 (FF +1.7)
     - not read
     - 0 (router)
     - 4,429.3 (sign-off's figure)
   * - route-23
     - b9c8443
     - fpc_bank (fast-reroute revision)
     - the ECO of route-22 with the clock wires kept; sign-off (FAIL on routing, lvs, electrical)
     - +9.4
     - 0
     - +3.3 (FF)
     - not read
     - 5 shorts
     - 3,182.4 (sign-off's figure)
   * - route-24
     - 10b01bf, 2ee0806
     - fpc_top
     - route-23's routed top through the new edge and close stages; sign-off with ``--record``, then ``--release`` (PASS)
     - +1.0 (sign-off)
     - 0
     - +4.7 (FF +4.3)
     - not read
     - 0 (router)
     - 4,429.7 (sign-off's figure)
   * - route-25
     - 5374fea
     - fpc_bank, fpc_front
     - from an empty build folder; sign-off with ``--release`` in ``make signoff`` (PASS; GDS equal to release-1.1's)
     - +9.8, +4.7 (sign-off)
     - 0
     - +18.3 (FF +2.1), +23.9 (FF +4.3)
     - not read
     - 0 (router)
     - 3,136.2, 3,562.0 (sign-off's figures)
   * - route-25
     - 5374fea
     - fpc_top
     - from synthesis on those partitions, stopped after the threshold swaps (setup missed on the credit path)
     - -41.3 (flow, after the swaps)
     - -461.8
     - +0.6 (flow)
     - not read
     - 0 (router)
     - not read
   * - route-25
     - 432278b, 2ec3f2c
     - fpc_top
     - from synthesis on those partitions, then the close stage again; sign-off with ``--release`` (FAIL on clocks and levels)
     - +3.2 (sign-off)
     - 0
     - +8.3 (FF +4.1)
     - not read
     - 0 (router)
     - 4,636.7 (sign-off's figure)
   * - route-26
     - 915ce99
     - fpc_bank, fpc_front
     - from an empty build folder; sign-off with ``--release`` (PASS; GDS equal to release-1.1's)
     - +9.8, +4.7 (sign-off)
     - 0
     - +18.3 (FF +2.1), +23.9 (FF +4.3)
     - not read
     - 0 (router)
     - 3,136.2, 3,562.0 (sign-off's figures)
   * - route-26
     - 915ce99, 61a1558
     - fpc_top
     - from synthesis on those partitions, then the close stage again with its clock repeater; sign-off with ``--release`` (PASS)
     - +3.1 (sign-off)
     - 0
     - +8.3 (FF +4.1)
     - not read
     - 0 (router)
     - 4,637 (sign-off's figure)
   * - route-27
     - 839d984
     - fpc_bank, fpc_front
     - from an empty build folder; sign-off with ``--release`` (PASS; GDS equal to release-1.1's)
     - +9.8, +4.7 (sign-off)
     - 0
     - +18.3 (FF +2.1), +23.9 (FF +4.3)
     - not read
     - 0 (router)
     - 3,136.2, 3,562.0 (sign-off's figures)
   * - route-27
     - 010c789, 323b0d0
     - fpc_top
     - from synthesis on those partitions, then the close stage again with its far clock sink buffers; sign-off with ``--release`` (PASS)
     - +6.5 (sign-off)
     - 0
     - +5.5 (FF +4.0)
     - 2 G-cells, overflow 1 each (global route)
     - 0 (router)
     - 4,671.5 (sign-off's figure)

Records:

- ``queue_depth.rst``: the choice of ``BANK_QUEUE_DEPTH``.
- ``place_1.rst``: every level placed on the derived floorplans.
- ``place_2.rst``: the same after the scan stitching fix, with the scan shift simulation.
- ``route_1.rst``: the bank's first global route on the 52% floorplan, which ends with congestion.
- ``route_2.rst``: the first routed bank and front, the front's first sign-off run and the top's first attempt.
- ``route_3.rst``: every level's clock and routing settings, the bank's and front's sign-off runs, and the top's
  global route.
- ``route_4.rst``: the bank's regional clock gates and second sign-off run, the front's port-buffer attempts, and the
  top's clock taps and trunk, floorplan fixes, first routed database and first sign-off run.
- ``route_5.rst``: the repair round on the routed partitions, the front's first SIGNOFF PASS, and the top's register
  names, scan order, power grid and partition abstracts.
- ``route_6.rst``: the ECO stage on the repaired databases, the top's port buffers in the header gap, and the
  withdrawn reorder memory grid.
- ``route_7.rst``: the bank's slew repeaters and its first SIGNOFF PASS, the top's header rows, memory grid and
  ``res_ready`` buffer, the hold-buffer swaps of the ECO stage, the withdrawn clock balancing change of route-8, and
  the top's rebuild on the bank's new views in route-9.
- ``route_10.rst``: the routed stages' reading order, which now gives sign-off's port budgets, the routed repair's
  setup repair past ``GRT-0703``, ``res_ready``'s buffer beside its pin, and the top's first SIGNOFF PASS in route-11;
  the withdrawn repeaters at far partition pins of route-12; the partitions' pin slew limits of route-13; and a rebuild
  of the bank at this flow.
- ``route_14.rst``: every level rebuilt from a clean checkout (route-14), the top's hold buffers behind the
  partitions' outputs, which pass flat timing (route-15), the fast-reroute revision as built gates (route-16), and that revision with every wire routed again
  (route-17).
- ``route_18.rst``: the fast-reroute revision routed from mixed guides, its routed ECO and its SIGNOFF PASS, and the
  top of the revision.
- ``route_19.rst``: the top taken again with the reserved result nets live, balanced partition clock pins and port
  registers held at FF, GDS without time stamps, the revision's top as its own database, and SIGNOFF PASS at all five
  configurations.
- ``release_1_0.rst``: release 1.0, every level and the fast-reroute revision from a clean clone, sign-off with the
  release bars at all five configurations, both revisions' hand-off views, and the flat timing miss with its boundary
  report and the attempt on the front's hold buffers.
- ``route_20.rst``: the threshold-swap stage at the front and the top that closes flat timing, its two traps (wires
  lost to the repair's undone moves, hold judged with both corners loaded), and sign-off of the changed
  configurations.
- ``release_1_1.rst``: release 1.1, one uninterrupted ``make signoff`` and ``make handoff`` of the release commit from
  a clean clone, SIGNOFF PASS at all five configurations under the release bars, every project check passing, and
  layouts equal to those of route-20 and release-1.0.
- ``handoff_1.rst``: the top's Liberty views written again on release 1.1's databases with the clock insertion that
  ``write_timing_model`` gave wrongly corrected, and the read-back that now fails on it.
- ``route_21.rst``: the time register at dispatch, ``scan_en`` in the shift mode, the fast-reroute ECO with the clock
  wires kept, each shown to matter on the earlier files; the bank and front rebuilt equal to release-1.1, the top's
  four fixes on the way to SIGNOFF PASS, and the revision's ECO route that was still running when the run stopped.
- ``route_22.rst``: the time base's lead and catch-up, shown to matter on the earlier RTL; four builds of the top on
  the way to closing its functional timing, its sign-off misses (``scan_en`` into chain 8, static drop at the bottom
  edge); the bank and front signed off in a ``make signoff`` from a fresh clone; and four attempts at the revision's
  ECO with the clock wires kept, which end at 10 violations.
- ``route_23.rst``: the time base's limit from a sampled time register and the banks' window hand-over, each fault
  shown on the RTL of route-22; a trial layout of the top and the paths it missed; the shift mode's single tester
  clock for ``scan_en`` into chain 8; the routed ECO's port names; the close stage on the routed top; and the
  partitions', top's and revision's sign-off runs.
- ``route_24.rst``: the top's static drop at the rail ends beside the partitions and its port skew at FF, read on
  route-23's routed top; the edge stage's rail-end zones, the close stage's FF pass and useful skew at SS; the top's
  SIGNOFF PASS under the release bars, the revision's top failing ``levels`` alone, the hand-off read-back fix, and
  the causes found for the revised bank's shorts and slew misses.
- ``route_25.rst``: the time base's mends of C20 and C21, each shown on the earlier RTL; the top's first layout of them
  and its miss on the credit path (C22); the top built again with the credit spent a cycle later and the close
  stage's port buffers; the partitions rebuilt from empty, equal to release-1.1's; and the sign-off runs.
- ``route_26.rst``: the core reset synchronizer's late leaf at the die's edge, the close stage's clock repeater that
  brings it within the bar, and every configuration built and signed off again: SIGNOFF PASS at the bank, the front
  and the top, the revised bank failing as before and the revision's top failing ``levels`` alone.
- ``route_27.rst``: the time base's per-bank pass counts (design review C23), shown on the earlier RTL; the top laid
  out again from an empty build folder, its clock-slew miss on a far register and the close stage's step that mends
  it; SIGNOFF PASS at the bank, the front and the top, the revised bank failing as before.
