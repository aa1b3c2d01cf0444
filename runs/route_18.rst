Run route-18: the fast-reroute revision routed from mixed guides
================================================================

The revision's patch is unchanged from route-16: 272 cells on a copy of route-14's routed bank, built from
register outputs, with every changed net left without wires. Route-16 and route-17 had shown the two halves of the
problem. The incremental global route took the base's wires as fixed and sent the 596 changed nets round the middle
column, at 34,275 guide boxes where a route of every net gives them 14,353, and the new paths missed setup by 227 ps.
A route of every net gave the changed nets short guides, but it also sent base nets round (``address_high_data[38]``
at 322 um of guides against 70 um in the base), and the key compare lost 200 ps.

Both halves were taken apart at the guides. ``eco/frr/guides.tcl`` routes every net of a copy globally with the
base flow's settings and writes out the guides of every changed net, and of every base net that this route keeps
within twice or 30 um more than its base guides. The other 55 base nets keep the base's own guides.
``eco/frr/route.tcl`` loads these guides into the patched database, removes every signal and clock wire and routes
all nets from their guides, as the base's own detailed route did. The base flow's routed ECO
(``flow/scripts/eco_routed.tcl``) then runs on the extraction: threshold swaps for setup and slew, slew repeaters
and hold buffers. ``eco/frr/slew.tcl`` moves one repeater down a channel for the one slew miss at SS that the fast
corner's session did not see.

Variants judged at the detailed route
-------------------------------------

Each variant loaded a different guide set into the same patched database. The counts are the router's violations
after each of its passes.

.. list-table::
   :header-rows: 1

   * - Variant
     - Threads
     - Violations by pass
     - Outcome
   * - wires of unchanged nets kept, changed nets on full-route guides
     - 8
     - 13,410, 6,892, 5,944, 4,978, 4,402
     - stopped after 35 minutes; the passes slowed to 8 minutes, with a few workers on the crowded column
   * - every wire removed, base guides, changed nets on full-route guides
     - 8
     - 24,007, 10,589, 9,865, 5,406
     - stopped
   * - full-route guides except 230 base nets beyond 1.3 times or 10 um
     - 8
     - 16,446, 6,327, 5,468, 1,417, ... 1 from the 28th pass
     - stopped at one violation after 55 passes
   * - full-route guides except 55 base nets beyond twice or 30 um (commit 3ad01a0)
     - 7
     - 17,058, 6,483, 6,386, 1,894, ... 16, 1, 0 at the 22nd pass
     - clean in 35 minutes

The router's first pass of the first variant placed half of its 6,892 markers on the patch's own nets, and 5,800 of
them in x 50 to 80 um, y 30 to 60 um, beside the way-0 stack memory's pins and above the rate memories, where the
cells fill 77% to 79% of the rows. The route is pinned at seven threads in ``eco/eco.mk``, because a run repeats
only at the same thread count. ``eco/frr/guides.tcl`` of commit 3ad01a0 wrote the same 269,968 guides as this run,
and the later stages ran with the scripts of that commit.

Routed ECO and slew
-------------------

The extracted route read -40.6 ps of setup at SS, hold -5.2 ps at SS and -8.4 ps at FF, and 21 slew and
capacitance misses. Nine threshold swaps took setup to +12.7 ps. The hold pass added 12 repeaters and 10 hold
buffers, and its router ended clean. ``read_stacks[103]``, which the patch loads across the way-1 memories, drove
54.7 fF at 614 ps of slew, since the middle of its wire lies over the memories, where no repeater can stand. The
repeater search now goes on towards the driver for a load over the limit itself, and ignores the memories' margin
there, so that the repeater stands in the driver's channel. Its names skip those that the base's own ECO took. These
changes leave every base level's result as it was, since its search always ended nearer the middle.

Sign-off read one more slew miss at SS, on ``_17636_/B`` (345.9 ps), whose repeater stood beside the way-1 stack
memory 80 um of wire from its load. The fast-corner session had it under the limit. ``eco/frr/slew.tcl`` moves that
repeater down the channel between the way-1 rate and stack memories, which cut its output wire from 44.9 fF to
11.9 fF, and its incremental route ended clean.

Sign-off
--------

``signoff run signoff/fpc_bank_frr.toml`` ends in SIGNOFF PASS (29 passed, four not applicable)::

   PASS  frozen       7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  routing      5 of 5 items passed
   PASS  goals        1 of 1 items passed        eco_cells 294 (at most 300)
   SIGNOFF PASS fpc_bank_frr: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - base bank (route-14)
     - revision (route-18)
   * - cells added / moved / resized (bound 300 added or moved)
     - none
     - 294 / 0 / 15, one removed
   * - setup at SS
     - +9.8 ps
     - +10.7 ps
   * - hold at SS / FF
     - +18.3 / +2.1 ps
     - +13.4 / +1.0 ps
   * - new paths into ``way_stack_changed`` of way 1 and way 0, setup at SS (flow's extraction)
     - none
     - +59.5, +94.7 ps
   * - slew, capacitance
     - pass (295.7 ps)
     - pass
   * - IR drop VSS / VDD
     - 0.74%
     - 0.71% / 0.46%
   * - power on the sustained workload
     - 89.0 mW
     - 89.0 mW
   * - wire length
     - 269,420 um
     - 269,277 um

The mutants check passes, and notes one survivor in the revision's sources, bit 15 of ``u_operation.issue_stack``
inverted after its issue. No test was written for it in this run, so it stays a listed miss.

The layout after the revision's final stage is ``runs/images/bank_frr_route18.png``.

The top of the revision
-----------------------

The top's revision keeps the base's database, and ``make eco-frr-top`` writes its GDS with the revised bank's.
``signoff run signoff/fpc_top_frr.toml`` ends in SIGNOFF FAIL, with 27 checks passed, among them slack (setup
+2.5 ps at SS, hold +5.0 ps at FF), electrical, routing, drc, lvs, ir and equiv::

   ERROR frozen       0 of 1 items passed
           error run: frozen.start is the final layout itself
   FAIL  macros       14 of 15 items passed
           fail lef/fpc_bank: 12 differences from the LEF that the layout was made with: the obstructions on LVTN, ...
   FAIL  levels       1 of 2 items passed
           fail fpc_front: no run of its own has judged this GDS; see 'signoff help levels'

- frozen: the configuration's start was the top's own final database, which is also the layout judged. The table
  is removed, since the top's database is the base's file itself.
- macros: the revised bank's abstract has its 12 obstruction rectangles end at x = 146.099 um, against 146.117 um in
  the base's abstract, because the base's wires to two pins on the right edge reach x = 146.097 um and the
  rerouted wires stop short of that. The top's layout was made with the base's abstract. Pins, ports and outline are
  the same, as the revision's frozen check shows.
- levels: the front's own sign-off run had judged an earlier GDS of the front, which the GDS writer has written again
  since. The front's run was repeated after this run and ends SIGNOFF PASS on the current GDS (not recorded, since its database is unchanged); the top's revision was not run again.

Both failures stand in ``signoff/pending``. The top's revision is not signed off.

Not run
-------

- The revision's scan chains were not simulated; each new flip-flop adds one inversion to its chain.
- The port skew check across levels was not run on the revised views.
