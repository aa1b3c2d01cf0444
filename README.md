# didgeridoo-fpc

didgeridoo-fpc is the bidirectional MPLS flow-pairing classifier of a packet-capture ASIC, one per 400GbE link, in ASAP7 at 1.20 GHz. The front partition parses each packet's first 128 bytes, walks up to ten MPLS labels and orders the inner IPv4 or IPv6 endpoints into a 296-bit key that is the same for both directions. The top hashes the key to one of four bank partitions, each with 256 two-way buckets in eight SRAM macros and a read-modify-write pipeline that pairs the two directions, learns their label stacks and counts packets per rate window. Results leave in packet order through a reorder memory, one header per cycle.

![The top of run route-22 after detailed routing, the routed ECO and the threshold swaps: four banks, the spine between them, the front under the notch and the result stage below it, under the M8 and M9 straps](runs/images/top_route22.png)

The specification is [doc/plan.rst](doc/plan.rst), the port-level behaviour is [doc/interface.rst](doc/interface.rst), the review table is [doc/design_review.rst](doc/design_review.rst) and the notes for chip integration are [doc/integration.rst](doc/integration.rst). Runs are recorded in [runs/](runs/README.rst).

## Status

Release 1.1 (commit b5a9f54, run release-1.1, [runs/release_1_1.rst](runs/release_1_1.rst)) is the last release, and its figures are the last taken from one clean `make signoff` of one commit. Review findings C10 to C17 ([doc/design_review.rst](doc/design_review.rst)) found faults in its top and places where its checks were weaker than required. C10 to C14 were mended in run route-21. In run route-22 ([runs/route_22.rst](runs/route_22.rst)):

- C15 (serious): entries that aged past 16,384 windows during a stall of `res_ready` matched again. The top's time base is mended in the RTL (commits 1684dc0 to 76d23aa), and `test=held_quiet` now also runs the failing sequence, which fails on the earlier RTL, and checks of the lead and the catch-up.
- C16: `scan_en` into chain 8 and its clock gate is now timed in the shift mode, and misses (open, below).
- C17: the fast-reroute ECO with the clock wires kept was run to the end of its routes, and misses (open, below).

Run route-22 built in two build folders, not as one clean `make signoff` of one commit:

- `fpc_bank` and `fpc_front` end SIGNOFF PASS under the release bars (29 and 28 checks) in a `make signoff` of commit b7c1ed9 in a fresh clone with an empty build folder, where they were built from commit 577eefc with the same inputs. Their GDS equals release-1.1's.
- `fpc_top` at commit 76d23aa, built from its synthesis in the build folder of route-21 on those same partition layouts and then through a new stage that moves strong repair buffers out of the first rows along its bottom edge (`flow/scripts/edge_fpc_top.tcl`, commit 117d0e5), ends SIGNOFF FAIL in a recording run (`--record`) on `slack` and `levels`. In `slack`, the shift mode's 62 paths from `scan_en` into chain 8 miss by 2.07 ns at SS. `levels` failed because the partitions' sign-off reports of that folder predated the top's RTL changes, which their benches read; after release runs of `fpc_bank` and `fpc_front` on the current sources there (SIGNOFF PASS, 29 and 28 checks), `--only levels` of the top passes. Every other check passed, `drc`, `lvs` and `ir` among them. Its functional timing closes: in the flow's final report +11.1 ps of setup at SS, and +6.4 ps of hold at SS and +5.0 ps at FF.
- The fast-reroute revision was not signed off: the revised bank's detailed route ends at 10 violations.

Figures marked route-22 are from that run; those marked route-21 or release-1.1 are from those runs' layouts (the bank and front are the same layouts in all three). The latency figures of the bench are from commit 71c9d4b and again in route-22's benches.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 833 ps, 25 ps setup uncertainty, 5% OCV | front +4.7 ps and bank +9.8 ps in sign-off (route-22); top +11.1 ps in the flow's final report (route-22), +10.1 ps in sign-off on the earlier RTL (route-21); flat across the levels (own check) +4.8 ps in `func`. Revision (release-1.1): revised bank +10.7 ps, top +11.9 ps | route-22, route-21, release-1.1 |
| Hold at SS and FF | no negative slack | front +23.9 and +4.3 ps, bank +18.3 and +2.1 ps in sign-off; top +6.4 and +5.1 ps in the flow's final report; flat +6.4 ps at SS in `func` (own check) | route-22 |
| Skew at port registers | within 5% of the period (41.65 ps), at each level and across a partition's ports | front 18.2 ps, bank 34.6 ps (sign-off); across levels (own check): banks 35.8, 41.6, 35.3 and 35.1 ps, front 27.0 ps | route-22 |
| Slew | 320 ps data, 60 ps clock | pass at every level (sign-off's electrical and clocks checks) | route-22 |
| Static IR drop | 2% per rail: 0.8% in a partition, 1.2% at the top | front 0.60%, bank 0.74%, top 1.07% on VDD and 0.91% on VSS (read from sign-off's voltage files); 2.52% on VDD before the edge stage | route-22 |
| Ports | a buffer or pad at every digital port | pass at every base level | route-22 |
| DRC and LVS | no error beyond a stock block's | bank and front pass; top LVS passes, DRC passes (sign-off) | route-22 |
| Power on the sustained workload | reported | 405.9 mW for the whole block; front 22.5 mW; bank 89.0 mW | route-22 |
| Register clock, scan shift | 250 MHz asynchronous, 100 MHz | constrained in the `func` and `shift` modes; `scan_en` into chain 8 misses the crossing bound (open); every chain of the base's final netlists shifts through (own check) | route-22 |
| Port budgets | headers 330 ps, results 415 ps, register port 1.8 ns | in the SDC from the mean clock arrival; sdc and constrained pass at every base level | route-22 |
| SLVT share | at most 32% of cells | 3.2% over all levels (4,054 of 127,637 cells), top 4.7% (own check) | route-22 |
| Starting utilization | bank 52%, front 54% | bank 52.0%, front 53.9% | route-22 |
| Die area (goal at RTL freeze) | bank 13,730, front 5,568, top 93,166 um2 | 13,730, 5,567.9 and 93,165 um2 | route-22 |
| Plain channels between partitions | at most 12 um | 10.02 um (three channels) | route-22 |
| Routing layers | partitions to M6, top to M7 | as specified at every base level | route-22 |
| Header to result without contention | at most 26 cycles | 20 (parsed), 12 (unparsed), 21 for a second header on one bank | bench `test=latency`, 71c9d4b; 21 again in route-22 |
| Throughput on the named traffic model | at least 0.99 headers per cycle | 1.0000; close-reverse workload 0.9972 | route-22 (bench) |
| Coverage | 90% of lines and branches | 100% and 100% at every level | route-22 |
| Size | about 117,000 placed cells, 33 macros | 127,637 cells over all levels in the final layouts (own check), 33 macros | route-22 |
| Compare-stage slack for the fast-reroute revision | at least 60 ps | +76.4 ps at SS into the bank's compare registers (own check, `scripts/compare_slack.tcl`) | route-22 (bank equal to release-1.1's) |
| Cells added or moved by the fast-reroute revision | at most 300 a bank, none at the top | bank 294 added, none moved, 15 resized in the revision of release-1.1 (earlier ECO); not measured on a routed revision with the clock wires kept | release-1.1 |

Closed:

- The specification, the reference and protocol models, the RTL and the bench. `test=held_quiet` runs the sequences of findings C10 and C15, each failing on the RTL before its mend, and the lead and catch-up checks of the time base. At every level lock, design, bench, mutants and coverage pass (100% of lines and branches), and CI runs them on every landing, and lock, design and bench of both revision configurations after `make eco-frr-src`.
- `fpc_bank` and `fpc_front` end SIGNOFF PASS under the release bars in a `make signoff` from a fresh clone (route-22).
- `make signoff` counts every sign-off verdict other than SIGNOFF PASS, a non-zero exit and a missing verdict as failures (`tests/signoff_verdict_bad.sh`, in CI).
- The shift mode times `scan_en` as data at 10 ns at SS and FF into every `clk_core` scan flip-flop and clock gate of each level, and the top's resets are data inputs there with their hold checks.
- The project's own checks on route-22's base layouts: scan shift through every chain, the mutant and reset proofs, the four-state simulation, the targets (SLVT share, utilization, channels, port skew across levels), the compare stage and flat timing in the `func` mode pass, before and after the edge stage with the same figures; flat timing in the `shift` mode fails on the same 62 paths as sign-off (see runs/route_22.rst).
- The fast-reroute bank's ECO keeps every clock wire of the base except on the three leaves that its flip-flops join and on any clock net that its third route releases, which it lists; `scripts/check_clock_wires.tcl` compares them (seen to fail on bad inputs by `tests/clock_wires_bad.sh`).
- The reserved result nets of the banks are timed and repaired as live nets in the base top's flow, and the revision's top has its own constraints with bit 58 live. GDS is written without time stamps.

Open:

- No SIGNOFF PASS of the top on the mended RTL: only its shift-mode paths from `scan_en` into chain 8 miss (next item). The edge stage that mended its static drop moved seven repeaters, two of them about 70 um along the edge, after the routed ECO; keeping strong repeaters out of the edge rows at placement would need no such move.
- `scan_en` into chain 8 and its clock gate (62 pins on `clk_reg`) misses the register crossing's 833 ps bound by 2.07 ns at SS in the shift mode. The buffer of its own that the top now gives them still sits at the end of the repair's chain on `scan_en`, and no buffering can meet the bound: the port budget's arrival, counted from the reference register's clock, stands at 0.93 ns where the bound requires 0.75 ns. Holding those pins at 1 (route-21) leaves them untimed, and timing `scan_en` at `clk_reg` with false paths between the clocks fails sign-off's `constrained` check. Next: a shift-mode clock relation in which both clocks are the one test clock.
- The fast-reroute revision with the clock wires kept: its detailed route ends at 10 violations in the band just above the bank's half-density strip (M3 spacing to the supply and shorts), after a second route and a third that released the two clock nets among their sources (`_10734__region_1`, `delaynet_14_clk_core`). The revision is not signed off, and its figures, own checks and hand-off views are release-1.1's, made by the earlier ECO that routed the banks' clock wires again.
- No clean `make signoff` and `make handoff` of one commit since release 1.1; the hand-off views and the integration notes' figures other than the scan chains are release 1.1's (handoff-1 for the top's Liberty).
- Mutation survivors 102 and 110, in the comparison of `now` with half the counter's range past the base, change no port (a probe over all twelve runs kept `now` within the lead above the base) and have no test.
- The interface's "until 64 results are pending" (section Where requests meet, `res_ready` held low) is looser than the RTL, which holds 67 results (64 tags and 3 words in the output stage) before a header waits at dispatch. The bounds of 73 to 78 headers taken, which the bench checks, are exact.
- The base flow's own hold at SS on the reserved result nets, against the banks' budget, reads negative after the routed repair (-37.6 ps in release-1.1; RSZ-0064 left them). The base banks tie these nets, and sign-off holds them at 0.
- OpenSTA stopped on an assertion (std::vector index in `sta::TableBlock<Edge>`) in two flat timing sessions of route-21 and in the swap stage of route-22. The swap stage's case was a path read after swaps that changed the graph under it, and the stage now finds each path afresh; the flat timing cases were not traced.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the three levels, one module per file |
| `tb/` | the self-checking top-level testbench, and models of the three SRAM types |
| `model/` | transaction-level reference model, vector generator, Murphi models |
| `constraints/` | SDC per level and mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and settings per level |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `designs/` | design descriptions for sign-off, one per level |
| `scripts/`, `tests/` | the project's own checks and their bad-input demonstrations |
| `eco/` | the fast-reroute revision as patches on a copy of the sources |
| `doc/`, `runs/` | specification and run records |

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, and rumur for `make model`. The ASAP7 kit is used where the flow installs it (`$FLOW_HOME/platforms/asap7`); no kit file is copied here.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, mutants, coverage and early sign-off at every level, the bank and front through placement, own checks |
| `make bench` | `signoff run --only lock,design,bench` at every level |
| `make model` | both Murphi models (outside CI, about two minutes) |
| `make bank-place`, `make bank-eco`, `make bank-final`, `make bank-views` | a level through placement, through the ECO on its routed database, to GDS, or its hand-off views (also `front-`, `top-`; `front-swap` and `top-swap` run the threshold-swap stage) |
| `make signoff` | every level and the fast-reroute revision to GDS, `signoff run --release` of each of the five configurations (an open item fails, and each figure is compared with the record in `runs/signoff.csv`), then the project's own checks (hours, outside CI) |
| `make bump-sources` | the top's IR feed points at the bumps, written into `signoff/fpc_top.bumps.toml` |
| `make eco-frr-src` | the fast-reroute revision's sources in `build/frr/src` |
| `make eco-frr-bank` | the revision's gates added to a copy of the routed bank by `eco/frr/patch_netlist.tcl`, then its guides, route, routed ECO, final database, GDS and views in `build/frr/fpc_bank` (about an hour, most of it the detailed route) |
| `make eco-frr-top` | the revision's top in `build/frr/fpc_top`: the base top's database with the revised bank's abstract swapped into the bank instances in place by `eco/frr/top.tcl`, its bit-58 reports, GDS, and the revision's constraints in `build/frr/sdc` |
| `make handoff` | both revisions' hand-off views, reports and read-back in `build/handoff/base` and `build/handoff/frr` (about 30 minutes a revision) |

`build/` is meant to be a link to a cache folder. Every stage writes its checkpoint to `build/LEVEL/`, and each OpenROAD session uses eight threads unless `FLOW_THREADS` sets another count.
