# didgeridoo-fpc

didgeridoo-fpc is the bidirectional MPLS flow-pairing classifier of a packet-capture ASIC, one per 400GbE link, in ASAP7 at 1.20 GHz. The front partition parses each packet's first 128 bytes, walks up to ten MPLS labels and orders the inner IPv4 or IPv6 endpoints into a 296-bit key that is the same for both directions. The top hashes the key to one of four bank partitions, each with 256 two-way buckets in eight SRAM macros and a read-modify-write pipeline that pairs the two directions, learns their label stacks and counts packets per rate window. Results leave in packet order through a reorder memory, one header per cycle.

![The top after detailed routing, run route-19, whose layout run release-1.0 repeats byte for byte: four banks, the spine between them, the front under the notch and the result stage below it, under the M8 and M9 straps](runs/images/top_route19.png)

The specification is [doc/plan.rst](doc/plan.rst), the port-level behaviour is [doc/interface.rst](doc/interface.rst), the review table is [doc/design_review.rst](doc/design_review.rst) and the notes for chip integration are [doc/integration.rst](doc/integration.rst). Runs are recorded in [runs/](runs/README.rst).

## Status

Release 1.0 is commit 49ccf23, and its run is release-1.0 ([runs/release_1_0.rst](runs/release_1_0.rst)). That run built every level and the fast-reroute revision from a clean clone with an empty `build/` folder, `signoff run --release` ended SIGNOFF PASS at all five configurations (`fpc_bank`, `fpc_front`, `fpc_top`, `fpc_bank_frr`, `fpc_top_frr`), and `make handoff` wrote both revisions' hand-off views, which read back in fresh sessions. It was not one uninterrupted `make signoff` and `make handoff` of the release commit: five commits were made while it ran (a sign-off flag, the hand-off's flat step and revision comparison, and the revision's top, now the base top's database with the revised bank's abstract swapped in, whose extraction equals the base's), and each step ran at the commit that the record names. The bank, the front, the top and the revised bank were built once, and repeat runs route-14, route-18 and route-19 byte for byte.

Of the project's own checks, flat timing across the levels fails in the `func` mode at SS at both revisions, and every other check passes. The design is therefore not signed off in full, and the miss stands in [signoff/pending](signoff/pending) with its cause and the attempts made. The RTL is frozen (see the specification, section RTL freeze).

Every figure below is from run release-1.0 (the levels built at commits 1011d64 and f9b252c, the base hand-off at d8621b4, the revision's top and its hand-off at 49ccf23), except the latency figures of the bench, which are from commit 71c9d4b, whose RTL is unchanged; the bench passes at every level in release-1.0's sign-off runs.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 833 ps, 25 ps setup uncertainty, 5% OCV | sign-off setup slack: top +7.0 ps (both revisions), bank +9.8 ps, revised bank +10.7 ps, front +4.7 ps; flat across the levels (own check) -20.0 ps in `func` (revision -15.3 ps) at the header inputs of the front, +19.1 ps in `shift` (see signoff/pending) | release-1.0 |
| Hold at SS and FF | no negative slack | top +13.2 ps at SS and +4.6 ps at FF (both revisions), bank +18.3 ps and +2.1 ps, revised bank +13.4 ps and +1.0 ps, front +23.9 ps and +4.3 ps; flat +8.3 ps at SS and +4.4 ps at FF (revision +8.3 and +2.8 ps, own check) | release-1.0 |
| Skew at port registers | within 5% of the period (41.65 ps), at each level and across a partition's ports | top 38.5 ps, bank 34.6 ps, revised bank 34.0 ps, front 18.2 ps. Across levels (own check): banks 35.4, 34.6, 35.7 and 34.6 ps, front 22.0 ps; revision 38.6, 36.7, 38.7 and 37.7 ps, front 22.0 ps | release-1.0 |
| Slew | 320 ps data, 60 ps clock | pass at every level, with every partition input pin held to 320 ps by the views; clock 50.0 ps (bank), 41.9 ps (top) | release-1.0 |
| Static IR drop | 2% per rail: 0.8% in a partition, 1.2% at the top | bank 0.74% (revised 0.71%), front 0.60%, top 1.07% (both revisions), each on its worse rail | release-1.0 |
| Ports | a buffer or pad at every digital port | pass at every level | release-1.0 |
| DRC and LVS | no error beyond a stock block's | pass at every configuration | release-1.0 |
| Power on the sustained workload | reported | 405.2 mW for the whole block (revision 405.4 mW); bank 89.0 mW; front 22.5 mW | release-1.0 |
| Register clock, scan shift | 250 MHz asynchronous, 100 MHz | constrained in the `func` and `shift` modes; every chain of both revisions' final netlists shifts through (own check) | release-1.0 |
| Port budgets | headers 330 ps, results 415 ps, register port 1.8 ns | in the SDC from the mean clock arrival; sdc and constrained pass at every configuration; the hand-off views give the same port timing as the top's own report (netlist within 0.1 ps, models within 5 ps) | release-1.0 |
| SLVT share | at most 32% of cells | 3.0% over all levels (revision 3.2%), top 4.0% (own check) | release-1.0 |
| Starting utilization | bank 52%, front 54% | bank 52.0%, front 53.9% | release-1.0 |
| Die area (goal at RTL freeze) | bank 13,730, front 5,568, top 93,166 um2 | 13,730, 5,567.9 and 93,165 um2 | release-1.0 |
| Plain channels between partitions | at most 12 um | 10.02 um (three channels) | release-1.0 |
| Routing layers | partitions to M6, top to M7 | as specified at every level | release-1.0 |
| Header to result without contention | at most 26 cycles | 20 (parsed), 12 (unparsed), 21 for a second header on one bank | bench `test=latency`, 71c9d4b; 21 again in release-1.0 |
| Throughput on the named traffic model | at least 0.99 headers per cycle | 1.0000; close-reverse workload 0.9972 | release-1.0 (bench in sign-off) |
| Coverage | 90% of lines and branches | 100% and 100% at every level | release-1.0 |
| Size | about 117,000 placed cells, 33 macros | 125,558 cells over all levels in the final layouts (revision 126,730; own check), 33 macros | release-1.0 |
| Compare-stage slack for the fast-reroute revision | at least 60 ps | +76.4 ps at SS into the bank's compare registers (own check, `scripts/compare_slack.tcl`) | release-1.0 |
| Cells added or moved by the fast-reroute revision | at most 300 a bank, none at the top | bank 294 added (272 by the patch, 22 by the routed ECO), none moved, 15 resized; top none added, moved, removed or resized (frozen against the base top) | release-1.0 |

Result bit 58 of the revision, timed with its own constraints at the top, keeps at least +267.1 ps of setup and +232.4 ps of hold at SS and +524.5 ps and +123.1 ps at FF (release-1.0, `eco/frr/top_report.tcl`).

Closed:

- The specification, the reference and protocol models, the RTL and the bench. At every level lock, design, bench, mutants and coverage pass (100% of lines and branches), and CI runs them on every landing.
- Every configuration ends SIGNOFF PASS under the release bars in release-1.0, rebuilt from a clean clone, the revision's top with a `[frozen]` table against the base top and no cell changed.
- The reserved result nets of the banks are timed and repaired as live nets in the base top's flow, and the revision's top has its own constraints with bit 58 live.
- Port skew across levels (own check) passes on both revisions with sign-off's bar, 41.65 ps.
- GDS is written without time stamps, so a rebuild repeats it byte for byte.
- Scan shift through every chain of both revisions, the four-state simulation, the SLVT share, utilization, channels, the compare stage (+76.4 ps against 60 ps) and the bench figures (own checks).
- The three surviving mutants of earlier runs: the front advancing on `key_ready` alone is caught by `test=backpressure`, and bit 15 of `issue_stack` and `op_valid` not cleared by reset in dispatch are proved unobservable at the ports by `scripts/prove_mutants.sh` and `scripts/prove_bank_reset.sh` on both revisions. Sign-off's own mutants check still counts these two as survivors and passes its bar.
- Hand-off views of both revisions (`make handoff`): the top's database, GDS, abstract, Liberty at SS, TT and FF, netlist, SPEF, SDC of both modes, timing, IR and flat timing reports, the partitions' views beside them, and their read-back in fresh sessions. The notes for chip integration are [doc/integration.rst](doc/integration.rst).

Open:

- Flat timing across the levels (own check) fails in the `func` mode at SS: -20.0 ps in the base and -15.3 ps in the revision, at the header inputs into the front, and down to -5.2 ps (revision -14.0 ps) on paths from top registers into banks 2 and 3. Sign-off of the top passes these paths, because `write_timing_model` leaves the 5% derates out of the partitions' arcs. The flat boundary report shows that moving the front's clock cannot mend it: its outputs keep +6.9 ps of setup at SS and its header inputs +6.3 ps of hold at FF. Each header input carries two `HB4xp67` hold buffers from the front's own hold repair (about 105 ps at FF, 295 ps at SS). A front limited to low-threshold hold buffers took twice the buffers and its global route ended congested. The row stands in [signoff/pending](signoff/pending).
- The base flow's own hold at SS on the reserved result nets, against the banks' budget, reads -44.8 ps, which the routed repair did not take up (RSZ-0064). The base banks tie these nets, and the revision's bit 58 keeps +232.4 ps.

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
| `make bank-place`, `make bank-eco`, `make bank-final`, `make bank-views` | a level through placement, through the ECO on its routed database, to GDS, or its hand-off views (also `front-`, `top-`) |
| `make signoff` | every level and the fast-reroute revision to GDS, `signoff run --release` of each of the five configurations (an open item fails, and each figure is compared with the record in `runs/signoff.csv`), then the project's own checks (hours, outside CI) |
| `make bump-sources` | the top's IR feed points at the bumps, written into `signoff/fpc_top.bumps.toml` |
| `make eco-frr-src` | the fast-reroute revision's sources in `build/frr/src` |
| `make eco-frr-bank` | the revision's gates added to a copy of the routed bank by `eco/frr/patch_netlist.tcl`, then its guides, route, routed ECO, final database, GDS and views in `build/frr/fpc_bank` (about an hour, most of it the detailed route) |
| `make eco-frr-top` | the revision's top in `build/frr/fpc_top`: the base top's database with the revised bank's abstract swapped into the bank instances in place by `eco/frr/top.tcl`, its bit-58 reports, GDS, and the revision's constraints in `build/frr/sdc` |
| `make handoff` | both revisions' hand-off views, reports and read-back in `build/handoff/base` and `build/handoff/frr` (about 30 minutes a revision) |

`build/` is meant to be a link to a cache folder. Every stage writes its checkpoint to `build/LEVEL/`, and each OpenROAD session uses eight threads unless `FLOW_THREADS` sets another count.
