# didgeridoo-fpc

didgeridoo-fpc is the bidirectional MPLS flow-pairing classifier of a packet-capture ASIC, one per 400GbE link, in ASAP7 at 1.20 GHz. The front partition parses each packet's first 128 bytes, walks up to ten MPLS labels and orders the inner IPv4 or IPv6 endpoints into a 296-bit key that is the same for both directions. The top hashes the key to one of four bank partitions, each with 256 two-way buckets in eight SRAM macros and a read-modify-write pipeline that pairs the two directions, learns their label stacks and counts packets per rate window. Results leave in packet order through a reorder memory, one header per cycle.

![The top after detailed routing and the threshold swaps, runs route-20 and release-1.1 (the same layout): four banks, the spine between them, the front under the notch and the result stage below it, under the M8 and M9 straps](runs/images/top_route20.png)

The specification is [doc/plan.rst](doc/plan.rst), the port-level behaviour is [doc/interface.rst](doc/interface.rst), the review table is [doc/design_review.rst](doc/design_review.rst) and the notes for chip integration are [doc/integration.rst](doc/integration.rst). Runs are recorded in [runs/](runs/README.rst).

## Status

Release 1.1 is commit b5a9f54, and its run is release-1.1 ([runs/release_1_1.rst](runs/release_1_1.rst)): one uninterrupted `make signoff` and `make handoff` of that commit from a clean clone with `build/` empty, from 08:33 to 13:38 UTC on 2026-12-25 (5 h 5 min). Every configuration ends SIGNOFF PASS under the release bars (`fpc_bank` 29, `fpc_front` 28, `fpc_top` 30, `fpc_bank_frr` 30 and `fpc_top_frr` 31 checks), every project check passes (`make signoff`: 29 passed, 0 failed), and both revisions' hand-off views build and read back. Its layouts equal those of runs route-20 (front and both tops) and release-1.0 (both banks) byte for byte. Release 1.0 (commit 49ccf23, run release-1.0) was built at several commits in one build folder and missed flat timing in the `func` mode at SS; release 1.1 replaces it.

The top's Liberty views of release 1.1 give the clock insertion of `clk_core` wrongly ([review finding C9](doc/design_review.rst)). Commit e4905d7 corrects them, and run handoff-1 ([runs/handoff_1.rst](runs/handoff_1.rst)) wrote both revisions' views again at commit f412021 on the release's databases: take the top's Liberty views from there. The RTL is frozen (see the specification, section RTL freeze).

Every figure below is from run release-1.1 (commit b5a9f54), apart from the latency figures of the bench, which are from commit 71c9d4b, whose RTL is unchanged; the bench passes at every level in the sign-off runs.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 833 ps, 25 ps setup uncertainty, 5% OCV | sign-off setup slack: top +11.9 ps (both revisions), front +4.7 ps; bank +9.8 ps, revised bank +10.7 ps; flat across the levels (own check) +4.8 ps in `func` and +12.7 ps in `shift` at both revisions | release-1.1 |
| Hold at SS and FF | no negative slack | top +11.3 ps at SS and +4.5 ps at FF (both revisions), front +23.9 ps and +4.3 ps; bank +18.3 ps and +2.1 ps, revised bank +13.4 ps and +1.0 ps; flat +5.4 ps at SS and +4.4 ps at FF (revision +5.4 and +1.5 ps, own check) | release-1.1 |
| Skew at port registers | within 5% of the period (41.65 ps), at each level and across a partition's ports | top 37.7 ps, front 18.2 ps; bank 34.6 ps, revised bank 34.0 ps. Across levels (own check): banks 34.8, 34.5, 36.1 and 34.3 ps, front 22.7 ps; revision 38.0, 38.8, 39.1 and 37.3 ps, front 22.7 ps | release-1.1 |
| Slew | 320 ps data, 60 ps clock | pass at every level, with every partition input pin held to 320 ps by the views; clock 41.0 ps (top), 50.0 ps (bank) | release-1.1 |
| Static IR drop | 2% per rail: 0.8% in a partition, 1.2% at the top | top 1.07% (both revisions), front 0.60%; bank 0.74% (revised 0.71%), each on its worse rail | release-1.1 |
| Ports | a buffer or pad at every digital port | pass at every level | release-1.1 |
| DRC and LVS | no error beyond a stock block's | pass at every configuration | release-1.1 |
| Power on the sustained workload | reported | 405.2 mW for the whole block (revision 405.4 mW); front 22.5 mW; bank 89.0 mW | release-1.1 |
| Register clock, scan shift | 250 MHz asynchronous, 100 MHz | constrained in the `func` and `shift` modes; every chain of both revisions' final netlists shifts through (own check) | release-1.1 |
| Port budgets | headers 330 ps, results 415 ps, register port 1.8 ns | in the SDC from the mean clock arrival; sdc and constrained pass at every configuration | release-1.1 |
| SLVT share | at most 32% of cells | 3.1% over all levels (revision 3.3%), top 4.5% (own check) | release-1.1 |
| Starting utilization | bank 52%, front 54% | bank 52.0%, front 53.9% | release-1.1 |
| Die area (goal at RTL freeze) | bank 13,730, front 5,568, top 93,166 um2 | 13,730, 5,567.9 and 93,165 um2 | release-1.1 |
| Plain channels between partitions | at most 12 um | 10.02 um (three channels) | release-1.1 |
| Routing layers | partitions to M6, top to M7 | as specified at every level | release-1.1 |
| Header to result without contention | at most 26 cycles | 20 (parsed), 12 (unparsed), 21 for a second header on one bank | bench `test=latency`, 71c9d4b; 21 again in release-1.1 |
| Throughput on the named traffic model | at least 0.99 headers per cycle | 1.0000; close-reverse workload 0.9972 | release-1.1 (bench in sign-off) |
| Coverage | 90% of lines and branches | 100% and 100% at every level | release-1.1 |
| Size | about 117,000 placed cells, 33 macros | 125,531 cells over all levels in the final layouts (revision 126,703; own check), 33 macros | release-1.1 |
| Compare-stage slack for the fast-reroute revision | at least 60 ps | +76.4 ps at SS into the bank's compare registers (own check, `scripts/compare_slack.tcl`) | release-1.1 |
| Cells added or moved by the fast-reroute revision | at most 300 a bank, none at the top | bank 294 added (272 by the patch, 22 by the routed ECO), none moved, 15 resized; top none added, moved, removed or resized (frozen against the base top) | release-1.1 |

Result bit 58 of the revision, timed with its own constraints at the top, keeps at least +265.0 ps of setup and +229.9 ps of hold at SS and +523.0 ps and +125.7 ps at FF (release-1.1, `eco/frr/top_report.tcl`).

Closed:

- The specification, the reference and protocol models, the RTL and the bench. At every level lock, design, bench, mutants and coverage pass (100% of lines and branches), and CI runs them on every landing.
- Every configuration ends SIGNOFF PASS under the release bars in one clean `make signoff` of the release commit (release-1.1), the revision's top with a `[frozen]` table against the base top and no cell changed.
- Flat timing across the levels (own check) passes in both modes at SS and FF on both revisions (release-1.1).
- The reserved result nets of the banks are timed and repaired as live nets in the base top's flow, and the revision's top has its own constraints with bit 58 live.
- Port skew across levels (own check) passes on both revisions with sign-off's bar, 41.65 ps.
- GDS is written without time stamps, so a rebuild repeats it byte for byte.
- Scan shift through every chain of both revisions, the four-state simulation, the SLVT share, utilization, channels, the compare stage (+76.4 ps against 60 ps) and the bench figures (own checks).
- The three surviving mutants of earlier runs: the front advancing on `key_ready` alone is caught by `test=backpressure`, and bit 15 of `issue_stack` and `op_valid` not cleared by reset in dispatch are proved unobservable at the ports by `scripts/prove_mutants.sh` and `scripts/prove_bank_reset.sh` on both revisions. Sign-off's own mutants check still counts these two as survivors and passes its bar.
- Hand-off views of both revisions (`make handoff`): the top's database, GDS, abstract, Liberty at SS, TT and FF, netlist, SPEF, SDC of both modes, timing, IR and flat timing reports, the partitions' views beside them, and their read-back in fresh sessions, in release-1.1; the top's Liberty views with the clock insertion corrected in handoff-1, whose read-back fails a minimum insertion above its maximum. The notes for chip integration are [doc/integration.rst](doc/integration.rst).

Open:

- The top's Liberty views of release 1.1 itself carry the wrong clock insertion (review finding C9). The corrected views of run handoff-1 are from commit f412021 on the same databases, not from a clean run of a release commit.
- The base flow's own hold at SS on the reserved result nets, against the banks' budget, reads -37.6 ps after the routed repair (RSZ-0064 left them). The base banks tie these nets, and the revision's bit 58 keeps +229.9 ps.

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
