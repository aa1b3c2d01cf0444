# didgeridoo-fpc

didgeridoo-fpc is the bidirectional MPLS flow-pairing classifier of a packet-capture ASIC, one per 400GbE link, in ASAP7 at 1.20 GHz. The front partition parses each packet's first 128 bytes, walks up to ten MPLS labels and orders the inner IPv4 or IPv6 endpoints into a 296-bit key that is the same for both directions. The top hashes the key to one of four bank partitions, each with 256 two-way buckets in eight SRAM macros and a read-modify-write pipeline that pairs the two directions, learns their label stacks and counts packets per rate window. Results leave in packet order through a reorder memory, one header per cycle.

![The top after detailed routing, run route-15: four banks, the spine between them, the front under the notch and the result stage below it, under the M8 and M9 straps](runs/images/top_route15.png)

The specification is [doc/plan.rst](doc/plan.rst), the port-level behaviour is [doc/interface.rst](doc/interface.rst), the review table is [doc/design_review.rst](doc/design_review.rst) and the notes for chip integration are [doc/integration.rst](doc/integration.rst). Runs are recorded in [runs/](runs/README.rst).

## Status

Every level ends SIGNOFF PASS after a rebuild from a clean checkout: the bank and the front (run route-14) and the top (run route-15). The fast-reroute revision of the bank ends SIGNOFF PASS on route-14's routed bank (run route-18, commit 3ad01a0), while the top of the revision ends SIGNOFF FAIL on two items: the revised bank's abstract differs from the one that the top's layout was made with, and the front's own run judged an earlier GDS of the front. Flat timing across the levels passes at SS and FF. The RTL is frozen (see the specification, section RTL freeze). Each full `signoff run` is recorded in [runs/route_14.rst](runs/route_14.rst), [runs/route_18.rst](runs/route_18.rst) and `runs/signoff.csv`. Open are the port skew across levels (one of the project's own checks) and the top of the revision; every open item stands in [signoff/pending](signoff/pending) with its figure and cause.

Run route-14 rebuilt every level from synthesis with `make`, from a clean checkout of commit 76c5496: the bank and the top at eight threads, the front at six. The bank came out with route-7's figures and the front with route-5's. Run route-15 took the top's repaired database of route-14 through the ECO and final stages of commit d7a3ff7 at eight threads; it adds hold buffers behind the partitions' outputs, where flat timing read 7 ps less hold than the top's own run. The bench figures are from commit 71c9d4b, whose RTL is unchanged. The project's own checks ran on the databases of route-14 and route-15.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 833 ps, 25 ps setup uncertainty, 5% OCV | sign-off setup slack: top +2.5 ps, bank +9.8 ps, front +4.7 ps; flat across the levels (own check) +3.2 ps; the top's ports read -30.2 ps apart from that (see below) | route-15 (top), route-14 (bank, front) |
| Hold at SS and FF | no negative slack | top +10.5 ps at SS and +5.0 ps at FF, bank +18.3 ps and +2.1 ps, front +23.9 ps and +4.3 ps; flat +5.1 ps at SS and +4.4 ps at FF (own check) | route-15, route-14 |
| Skew at port registers | within 5% of the period (41.65 ps) | top 23.8 ps at SS (37.3 ps at FF), bank 34.6 ps, front 18.2 ps. Across levels (own check, 30 ps): front 24.8 ps, banks 34.6, 55.8, 35.5 and 35.8 ps | route-15, route-14 |
| Slew | 320 ps data, 60 ps clock | pass at every level; worst data slew in the bank 295.7 ps, at the top 262.3 ps, with every partition input pin held to 320 ps by the views; clock 50.0 ps (bank), 35.8 ps (top) | route-15, route-14 |
| Static IR drop | 2% per rail: 0.8% in a partition, 1.2% at the top | bank 0.74%, front 0.60%; top VDD 1.07% at the reorder memory and VSS 0.85% | route-15, route-14 |
| Ports | a buffer or pad at every digital port | pass at every level | route-15, route-14 |
| DRC and LVS | no error beyond a stock block's | pass at every level, no router violation | route-15, route-14 |
| Power on the sustained workload | reported | 405.1 mW for the whole block at the top; bank 89.0 mW; front 22.5 mW | route-15, route-14 |
| Register clock, scan shift | 250 MHz asynchronous, 100 MHz | constrained in the `func` and `shift` modes; every chain of the final netlists shifts through (own check) | route-15 |
| Port budgets | headers 330 ps, results 415 ps, register port 1.8 ns | in the SDC from the mean clock arrival; sdc and constrained pass at every level | route-15 |
| SLVT share | at most 32% of cells | 3.0% over all levels, top 3.8% (own check) | route-15 |
| Starting utilization | bank 52%, front 54% | bank 52.0%, front 53.9% | route-14 |
| Plain channels between partitions | at most 12 um | 10.02 um (three channels) | route-15 |
| Routing layers | partitions to M6, top to M7 | as specified at every level | route-15 |
| Header to result without contention | at most 26 cycles | 20 (parsed), 12 (unparsed), 21 for a second header on one bank | bench `test=latency`, 71c9d4b |
| Throughput on the named traffic model | at least 0.99 headers per cycle | 1.0000; close-reverse workload 0.9972 | bench `test=workload`, `test=reverse`, 71c9d4b |
| Coverage | 90% of lines and branches | 100% and 100% at every level | route-15 |
| Size | about 117,000 placed cells, 33 macros | 125,484 cells over all levels in the final layouts (own check), 33 macros | route-15 |
| Compare-stage slack for the fast-reroute revision | at least 60 ps | +76.4 ps at SS into the bank's compare registers (own check, `scripts/compare_slack.tcl`) | route-14 |
| Cells added or moved by the fast-reroute revision | at most 300 a bank | 294 added (272 by the patch, 22 by the routed ECO), none moved, 15 resized; the revision's bank signs off at +10.7 ps of setup at SS and +1.0 ps of hold at FF | route-18 |

The flat check's verdict counts the paths inside and between the levels, and reports the paths from the top's ports apart. Their worst at SS is `scan_in[7]` into a scan input of the front (`key_data[264]`, -30.2 ps), a shift path that the flat check times at the functional period with the ports' budget; sign-off times it in the `shift` mode, where it passes.

Closed:

- The specification, the reference and protocol models, the RTL and the bench. At every level lock, design, bench, mutants and coverage pass (100% of lines and branches), and CI runs them on every landing.
- Every level rebuilds from a clean checkout with `make` to a routed database and GDS, with hand-off views of the partitions (run route-14), and a full sign-off run of each ends SIGNOFF PASS: the bank and the front (route-14, with the figures of their earlier runs route-7 and route-5) and the top (route-15).
- Flat timing across the levels (own check) passes at SS and FF. The top's ECO stage gives every top endpoint of a path that starts in a partition, with under 15 ps of hold at FF, a hold buffer beside its register, because flat timing read hold at the front's outputs 7 ps worse than the top's run on the front's view (route-14: -0.5 ps flat).
- Scan shift through every chain, the four-state simulation, the SLVT share, utilization, channels and the bench figures (own checks, route-15).
- The compare stage keeps +76.4 ps at SS on the rebuilt bank, against the 60 ps that the fast-reroute revision needs (own check).
- The fast-reroute revision (run route-18): its gates are built on route-14's routed bank, its changed nets are routed from the guides of a full global route while 55 base nets keep their own, every net is routed again from its guides, and the base flow's routed ECO follows. `signoff run signoff/fpc_bank_frr.toml` ends SIGNOFF PASS with 294 cells added and none moved.

Open:

- The port skew across levels (own check, 30 ps): the banks' port registers stand 34.6, 55.8, 35.5 and 35.8 ps from the mean of both sides, the front's 24.8 ps (run route-15). The bank's own port registers spread over 68 ps, so this needs a change to the bank's tree, and the top's tree reaches bank 1's clock pin 34 to 51 ps later than the other banks'. Sign-off's port skew passes at every level.
- The top of the fast-reroute revision (run route-18): its sign-off passes 27 checks, timing among them (+2.5 ps of setup at SS, +5.0 ps of hold at FF), and fails two. The revised bank's abstract has its obstructions end 18 nm short of the base's at the right edge, where the rerouted wires to two pins stop earlier, and the top's layout was made with the base's abstract. The front's own sign-off run had judged an earlier GDS of the front; it was repeated afterwards and passes, and the top's revision has not been run again. Both stand in [signoff/pending](signoff/pending).
- The revision's scan chains were not simulated, and its mutants check notes one survivor (bit 15 of `u_operation.issue_stack` inverted) without a new test (run route-18).
- Surviving mutants are listed in [runs/route_3.rst](runs/route_3.rst) with the reason each is not caught.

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
| `make signoff` | every level and the fast-reroute revision to GDS, `signoff run` of each (recorded), then the project's own checks (hours, outside CI) |
| `make bump-sources` | the top's IR feed points at the bumps, written into `signoff/fpc_top.bumps.toml` |
| `make eco-frr-src` | the fast-reroute revision's sources in `build/frr/src` |
| `make eco-frr-bank` | the revision's gates added to a copy of the routed bank by `eco/frr/patch_netlist.tcl`, then its guides, route, routed ECO, final database, GDS and views in `build/frr/fpc_bank` (about an hour, most of it the detailed route) |
| `make eco-frr-top` | the top's GDS with the revised bank in `build/frr/fpc_top`; the top's database stays as it is |

`build/` is meant to be a link to a cache folder. Every stage writes its checkpoint to `build/LEVEL/`, and each OpenROAD session uses eight threads unless `FLOW_THREADS` sets another count.
