# didgeridoo-fpc

didgeridoo-fpc is the bidirectional MPLS flow-pairing classifier of a packet-capture ASIC, one per 400GbE link, in ASAP7 at 1.20 GHz. The front partition parses each packet's first 128 bytes, walks up to ten MPLS labels and orders the inner IPv4 or IPv6 endpoints into a 296-bit key that is the same for both directions. The top hashes the key to one of four bank partitions, each with 256 two-way buckets in eight SRAM macros and a read-modify-write pipeline that pairs the two directions, learns their label stacks and counts packets per rate window. Results leave in packet order through a reorder memory, one header per cycle.

![The top after detailed routing, the routed ECO and the threshold swaps, run route-21: four banks, the spine between them, the front under the notch and the result stage below it, under the M8 and M9 straps](runs/images/top_route21.png)

The specification is [doc/plan.rst](doc/plan.rst), the port-level behaviour is [doc/interface.rst](doc/interface.rst), the review table is [doc/design_review.rst](doc/design_review.rst) and the notes for chip integration are [doc/integration.rst](doc/integration.rst). Runs are recorded in [runs/](runs/README.rst).

## Status

Release 1.1 (commit b5a9f54, run release-1.1, [runs/release_1_1.rst](runs/release_1_1.rst)) is the last release, and its figures are the last taken from one clean `make signoff` of one commit. Review findings C10 to C14 ([doc/design_review.rst](doc/design_review.rst)) then found a fault in its top and four places where its checks were weaker than required: headers held at dispatch could lose their flow entries to the scrub (C10, serious), the fast-reroute ECO routed the banks' clock wires again (C11), `make signoff` ignored a failed sign-off run (C12), no mode timed `scan_en` (C13), and CI did not build or test the revision (C14). Their mends are in this commit.

Run route-21 ([runs/route_21.rst](runs/route_21.rst)) laid the block out again at commits 5853fbc to f040d93, in one build folder with stages started by hand, not as one clean `make signoff`:

- `fpc_bank` and `fpc_front`, rebuilt byte for byte equal to release-1.1, end SIGNOFF PASS under the release bars (29 and 28 checks), with the shift mode now timing `scan_en`.
- `fpc_top`, rebuilt on the new RTL, ends SIGNOFF PASS (29 checks) in a sign-off run that recorded its figures (`--record`, which judges every check but `record`); no release run of it followed.
- The fast-reroute revision (`fpc_bank_frr`, `fpc_top_frr`) was not built to the end on the current scripts in this run: its ECO with the clock wires kept was still in its detailed route when the run stopped. Its figures below are release-1.1's.

Figures marked route-21 are from that run; figures marked release-1.1 are from release 1.1's layouts (the bank and front are the same layouts). The latency figures of the bench are from commit 71c9d4b and again in route-21's sign-off benches.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 833 ps, 25 ps setup uncertainty, 5% OCV | sign-off setup slack: top +10.1 ps, front +4.7 ps, bank +9.8 ps; flat across the levels (own check) +4.0 ps in `func` and +81.2 ps in `shift`. Revision (release-1.1): revised bank +10.7 ps, top +11.9 ps, flat +4.8 ps | route-21; revision release-1.1 |
| Hold at SS and FF | no negative slack | top +12.0 ps at SS and +0.4 ps at FF, front +23.9 ps and +4.3 ps, bank +18.3 ps and +2.1 ps; flat +5.1 ps at SS and +4.4 ps at FF (own check). Revision (release-1.1): revised bank +13.4 and +1.0 ps, flat +5.4 and +1.5 ps | route-21; revision release-1.1 |
| Skew at port registers | within 5% of the period (41.65 ps), at each level and across a partition's ports | top 33.3 ps (`clk_core`), front 18.2 ps, bank 34.6 ps. Across levels (own check): banks 34.3, 34.5, 34.1 and 34.7 ps, front 31.8 ps. Revision (release-1.1): revised bank 34.0 ps, across levels 38.0, 38.8, 39.1 and 37.3 ps | route-21; revision release-1.1 |
| Slew | 320 ps data, 60 ps clock | pass at every level, with every partition input pin held to 320 ps by the views; clock 43.5 ps (top), 50.0 ps (bank) | route-21 |
| Static IR drop | 2% per rail: 0.8% in a partition, 1.2% at the top | top 1.07% on VDD, front 0.60%, bank 0.74%, each on its worse rail; revised bank 0.71% (release-1.1) | route-21 |
| Ports | a buffer or pad at every digital port | pass at every base level | route-21 |
| DRC and LVS | no error beyond a stock block's | pass at every base level; revision in release-1.1 | route-21 |
| Power on the sustained workload | reported | 405.3 mW for the whole block; front 22.5 mW; bank 89.0 mW; revision 405.4 mW (release-1.1) | route-21 |
| Register clock, scan shift | 250 MHz asynchronous, 100 MHz | constrained in the `func` and `shift` modes, `scan_en` timed in `shift` except into chain 8 (open); every chain of the base's final netlists shifts through (own check) | route-21 |
| Port budgets | headers 330 ps, results 415 ps, register port 1.8 ns | in the SDC from the mean clock arrival; sdc and constrained pass at every base level | route-21 |
| SLVT share | at most 32% of cells | 3.0% over all levels, top 3.9% (own check) | route-21 |
| Starting utilization | bank 52%, front 54% | bank 52.0%, front 53.9% | route-21 |
| Die area (goal at RTL freeze) | bank 13,730, front 5,568, top 93,166 um2 | 13,730, 5,567.9 and 93,165 um2 | route-21 |
| Plain channels between partitions | at most 12 um | 10.02 um (three channels) | route-21 |
| Routing layers | partitions to M6, top to M7 | as specified at every base level | route-21 |
| Header to result without contention | at most 26 cycles | 20 (parsed), 12 (unparsed), 21 for a second header on one bank | bench `test=latency`, 71c9d4b; 21 again in route-21 |
| Throughput on the named traffic model | at least 0.99 headers per cycle | 1.0000; close-reverse workload 0.9972 | route-21 (bench in sign-off) |
| Coverage | 90% of lines and branches | 100% and 100% at every level | route-21 |
| Size | about 117,000 placed cells, 33 macros | 125,601 cells over all levels in the final layouts (own check), 33 macros | route-21 |
| Compare-stage slack for the fast-reroute revision | at least 60 ps | +76.4 ps at SS into the bank's compare registers (own check, `scripts/compare_slack.tcl`) | route-21 (bank equal to release-1.1's) |
| Cells added or moved by the fast-reroute revision | at most 300 a bank, none at the top | bank 294 added, none moved, 15 resized; top none changed, in the revision of release-1.1 (earlier ECO); not yet measured with the clock wires kept | release-1.1 |

Result bit 58 of the revision, timed with its own constraints at the top, kept at least +265.0 ps of setup and +229.9 ps of hold at SS and +523.0 ps and +125.7 ps at FF in release-1.1 (`eco/frr/top_report.tcl`); it has not been timed on the new top.

Closed:

- The specification, the reference and protocol models, the RTL and the bench, with `test=held_quiet` for finding C10, which fails on the earlier RTL. At every level lock, design, bench, mutants and coverage pass (100% of lines and branches), and CI runs them on every landing, and lock, design and bench of both revision configurations after `make eco-frr-src`.
- `fpc_bank` and `fpc_front` end SIGNOFF PASS under the release bars in route-21; `fpc_top` ends SIGNOFF PASS in a recording run (29 checks).
- `make signoff` counts every sign-off verdict other than SIGNOFF PASS, a non-zero exit and a missing verdict as failures (`tests/signoff_verdict_bad.sh`, in CI).
- The shift mode times `scan_en` as data at 10 ns at SS and FF into every `clk_core` scan flip-flop and clock gate of each level, and the top's resets are data inputs there with their hold checks.
- Flat timing across the levels (own check) passes in both modes at SS and FF in the base revision (route-21). Port skew across levels, scan shift through every chain, the mutant and reset proofs, the four-state simulation, the SLVT share, utilization, channels, the compare stage and the bench figures (own checks) pass in the base revision (route-21).
- The fast-reroute bank's ECO keeps every clock wire of the base except on the three leaves that its flip-flops join, and `scripts/check_clock_wires.tcl` compares them (seen to fail on bad inputs by `tests/clock_wires_bad.sh`).
- The reserved result nets of the banks are timed and repaired as live nets in the base top's flow, and the revision's top has its own constraints with bit 58 live. GDS is written without time stamps.
- Hand-off views of both revisions of release 1.1 (`make handoff`), with the top's Liberty views' clock insertion corrected in handoff-1. The notes for chip integration are [doc/integration.rst](doc/integration.rst).

Open:

- No clean `make signoff` of one commit has been run since release 1.1, so no release carries the mends of C10 to C14. The next release needs one clean `make signoff` and `make handoff` of the current commit (about five hours); it will also rebuild the bank and the front, which route-21 built before the routed repair and the swap stage changed (neither change applies to them, by route-21's figures).
- The fast-reroute revision has not been built or signed off with the clock wires kept, nor on the new top: its ECO route was still running when route-21 stopped (32 violations after the second route's 15th pass). Its figures, its own checks and its hand-off views are release-1.1's, made by the earlier ECO that routed the banks' clock wires again.
- At the top, the shift mode holds the scan enables of chain 8 and of its clock gate on `clk_reg` at 1. Timed from the `clk_core` scan budget they are crossings under the register port's 833 ps bound, and the `scan_en` tree reaches them in about 2.4 ns at SS; a branch of `scan_en` to chain 8 within the bound is the planned mend.
- The hand-off views and the figures of the integration notes are release 1.1's (handoff-1 for the top's Liberty); `make handoff` has not been run on route-21's layouts.
- The interface's "until 64 results are pending" (section Where requests meet, `res_ready` held low) is looser than the RTL, which holds 67 results (64 tags and 3 words in the output stage) before a header waits at dispatch. The bounds of 73 to 78 headers taken, which the bench checks, are exact.
- The base flow's own hold at SS on the reserved result nets, against the banks' budget, reads negative after the routed repair (-37.6 ps in release-1.1; RSZ-0064 left them). The base banks tie these nets, and sign-off holds them at 0.
- Two flat timing sessions in the shift mode stopped on an OpenSTA assertion (std::vector index in `sta::TableBlock<Edge>`) while the top's shift constraints asked clock gates for their clocks during the SDC read. The constraints now find chain 8 from the netlist, and the four sessions since then ended normally; the cause inside OpenSTA was not traced.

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
