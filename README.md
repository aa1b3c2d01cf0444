# didgeridoo-fpc

didgeridoo-fpc is the bidirectional MPLS flow-pairing classifier of a packet-capture ASIC, one per 400GbE link, in ASAP7 at 1.20 GHz. The front partition parses each packet's first 128 bytes, walks up to ten MPLS labels and orders the inner IPv4 or IPv6 endpoints into a 296-bit key that is the same for both directions. The top hashes the key to one of four bank partitions, each with 256 two-way buckets in eight SRAM macros and a read-modify-write pipeline that pairs the two directions, learns their label stacks and counts packets per rate window. Results leave in packet order through a reorder memory, one header per cycle.

![The top of run route-24 after detailed routing, the routed ECO, the threshold swaps, the edge stage and the close stage: four banks, the spine between them, the front under the notch and the result stage below it, under the M8 and M9 straps](runs/images/top_route24.png)

The specification is [doc/plan.rst](doc/plan.rst), the port-level behaviour is [doc/interface.rst](doc/interface.rst), the review table is [doc/design_review.rst](doc/design_review.rst) and the notes for chip integration are [doc/integration.rst](doc/integration.rst). Runs are recorded in [runs/](runs/README.rst).

## Status

Release 1.1 (commit b5a9f54, run release-1.1, [runs/release_1_1.rst](runs/release_1_1.rst)) is the last release whose figures all come from one uninterrupted `make signoff` of one commit. Review findings C10 to C19 ([doc/design_review.rst](doc/design_review.rst)) found faults in its top and places where its checks were weaker than required. C10 to C16, C18 and C19 are mended (runs route-21 to route-23); C18 and C19 changed the top's RTL (the time base), and the top was laid out again for them in route-23. Run route-24 ([runs/route_24.rst](runs/route_24.rst)) closed that top's two sign-off misses on its routed database:

- Static drop (route-23: 1.37% on VDD and 1.33% on VSS against 1.2%): the edge stage now also keeps strong buffers out of the row ends past the last M5 strap beside the partitions and the reorder memory, with the cells beside those zones free to shift. Sign-off reads 1.08% and 0.94%.
- Port skew at FF (route-23: 43.3 ps against 41.65 ps): the close stage runs the clock ports step again on the final wires, stepping the drivers above a leaf that is already at SLVT, and then steps capture leaves slower at SS where a path from `res_ready` misses setup, within the room that FF leaves. Sign-off reads 39.0 ps, and +1.0 ps of setup at SS.

Where the figures come from:

- `fpc_bank` and `fpc_front` end SIGNOFF PASS under the release bars (29 and 28 checks) in the `make signoff` of commit b9c8443 (route-23). Their layouts are those of a `make signoff` of commit b7c1ed9 from an empty build folder (run route-22), whose inputs to these levels are unchanged since; their GDS equals release-1.1's.
- `fpc_top` ends SIGNOFF PASS under the release bars (30 checks) in run route-24: route-23's routed top (built from its synthesis at commit dc12835 on those partitions) through the edge, close and final stages of commits ea56f51 and 10b01bf. Its recording run wrote its figures at commit 2ee0806.
- `fpc_bank_frr` ends SIGNOFF FAIL on `routing`, `lvs` and `electrical` (C17, route-23's run), and `fpc_top_frr`, which takes that bank, fails `levels` alone under the release bars (30 passed, route-24). Both are listed in `signoff/pending`.
- `make handoff` of both revisions ended on route-24's layouts at commit 2ee0806: both read-backs pass at SS and FF with no disagreement, and the integration notes' clock and drop figures are from it. The revision's bank in it is route-23's ECO, which is not signed off.

Figures marked route-24 or route-23 are from those runs; those marked release-1.1 are from that run's layouts. The bench's figures are from the sign-off runs of route-24 (commit 2ee0806's bench, unchanged since 2b72aef).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 833 ps, 25 ps setup uncertainty, 5% OCV | front +4.7 ps, bank +9.8 ps and top +1.0 ps in sign-off; flat across the levels (own check) +1.5 ps in `func` (revision +2.1 ps), `shift` passes. Revised bank (release-1.1) +10.7 ps | route-24, route-23, release-1.1 |
| Hold at SS and FF | no negative slack | front +23.9 and +4.3 ps, bank +18.3 and +2.1 ps, top +4.7 and +4.3 ps in sign-off; flat +4.7 and +4.3 ps in `func` (own check) | route-24, route-23 |
| Skew at port registers | within 5% of the period (41.65 ps), at each level and across a partition's ports | front 18.2 ps, bank 34.6 ps, top 39.0 ps (sign-off, worst corner); across levels (own check): banks 37.9, 34.1, 36.6 and 34.0 ps, front 34.7 ps (revision: bank 0 at 41.8 ps, misses) | route-24, route-23 |
| Slew | 320 ps data, 60 ps clock | pass at every base level (sign-off's electrical and clocks checks; top clock slew 48.8 ps); the revised bank misses (530 ps at SS) | route-24, route-23 |
| Static IR drop | 2% per rail: 0.8% in a partition, 1.2% at the top | front 0.65%, bank 0.74%, top 1.08% on VDD and 0.94% on VSS (sign-off) | route-24, route-23 |
| Ports | a buffer or pad at every digital port | pass at every base level; the top's reset ports get their buffers in the close stage | route-24 |
| DRC and LVS | no error beyond a stock block's | pass at every base level (sign-off); the revised bank fails on 5 M2 shorts | route-24, route-23 |
| Power on the sustained workload | reported | 411.9 mW for the whole block (revision 412.2 mW); front 24.2 mW; bank 89.3 mW (the workload is now mostly at WINDOW_SHIFT 0) | route-24, route-23 |
| Register clock, scan shift | 250 MHz asynchronous, 100 MHz | constrained in the `func` and `shift` modes; in `shift` both clocks come from one tester clock, so `scan_en` into chain 8 is timed at the test period; every chain of the base's final netlists shifts through (own check) | route-23 |
| Port budgets | headers 330 ps, results 415 ps, register port 1.8 ns | in the SDC from the mean clock arrival; sdc and constrained pass at every base level | route-23 |
| SLVT share | at most 32% of cells | 3.6% over all levels (4,711 of 129,485 cells), top 6.7% (own check) | route-24 |
| Starting utilization | bank 52%, front 54% | bank 52.0%, front 53.9% | route-23 |
| Die area (goal at RTL freeze) | bank 13,730, front 5,568, top 93,166 um2 | 13,730, 5,567.9 and 93,165 um2 | route-23 |
| Plain channels between partitions | at most 12 um | 10.02 um (three channels) | route-23 |
| Routing layers | partitions to M6, top to M7 | as specified at every base level | route-23 |
| Header to result without contention | at most 26 cycles | 20 (parsed), 12 (unparsed), 21 for a second header on one bank; the time base adds one cycle to a header whose timestamp lies outside the 4,096-cycle block of `now` and the next, up to four after a dispatch that clears the table, and up to three at a write of WINDOW_SHIFT (specification, section Latency); the longest over 150,000 cycles at WINDOW_SHIFT 0 is 20, and 23 across a write from code 12 to 2 | bench `test=latency` at 2b72aef |
| Throughput on the named traffic model | at least 0.99 headers per cycle | 1.0000 at the reset values and 1.0000 at WINDOW_SHIFT 0 (140,000 cycles); close-reverse workload 0.9972 | bench in the sign-off runs of route-24 |
| Coverage | 90% of lines and branches | 100% and 100% at every level | route-24, route-23 |
| Size | about 117,000 placed cells, 33 macros | 129,485 cells over all levels in the final layouts (own check), 33 macros | route-24 |
| Compare-stage slack for the fast-reroute revision | at least 60 ps | +76.4 ps at SS into the bank's compare registers (own check, `scripts/compare_slack.tcl`) | route-23 (bank equal to release-1.1's) |
| Cells added or moved by the fast-reroute revision | at most 300 a bank, none at the top | 290 added in the revision with the clock wires kept (sign-off's `eco_cells`, not signed off); 294 added, none moved, 15 resized in the revision of release-1.1 | route-23, release-1.1 |

Closed:

- The specification, the reference and protocol models, the RTL and the bench. `test=held_quiet`, `test=window`, `test=latency` and `test=workload` run the sequences of findings C10, C15, C18 and C19, each failing on the RTL before its mend, and the limit and catch-up checks of the time base. At every level lock, design, bench, mutants and coverage pass (100% of lines and branches), and CI runs them on every landing, and lock, design and bench of both revision configurations after `make eco-frr-src`.
- `fpc_bank`, `fpc_front` (route-23) and `fpc_top` (route-24) end SIGNOFF PASS under the release bars.
- `scan_en` into chain 8 and its clock gate is timed in the shift mode at SS, TT and FF (C16).
- `make signoff` counts every sign-off verdict other than SIGNOFF PASS, a non-zero exit and a missing verdict as failures (`tests/signoff_verdict_bad.sh`, in CI).
- The project's own checks on route-24's layouts: scan shift through every chain of both revisions, the mutant and reset proofs, the four-state simulation, the targets of the base (SLVT share, utilization, channels, port skew across levels), the compare stage, the bench figures, and flat timing across the levels in both modes at SS and FF for both revisions pass; the revision's port skew across levels and its clock wires miss (Open).
- The hand-off Liberty views take out of each input's setup and hold arcs only the delay of the specification's driver into the pin's capacitance, as the chip's session adds it back; the read-back at SS and FF had disagreed by up to 9.8 ps on `reg_addr[5]` and `reg_addr[7]`, whose wires to their first cell are 57 um long.
- The fast-reroute bank's ECO keeps every clock wire of the base except on the three leaves that its flip-flops join and on any clock net that its third route releases, which it lists; `scripts/check_clock_wires.tcl` compares them (seen to fail on bad inputs by `tests/clock_wires_bad.sh`).
- The reserved result nets of the banks are timed and repaired as live nets in the base top's flow, and the revision's top has its own constraints with bit 58 live. GDS is written without time stamps.

Open:

- The fast-reroute revision with the clock wires kept (C17): its bank ends with 5 shorts on M2 between new or rerouted nets and clock leaves (`routing`, `lvs`), and two nets over the slew limit (530 ps at `_17763_/B` at SS, `electrical`), after a second route and a third that released the two clock nets among the sources (`_10734__region_1`, `delaynet_14_clk_core`), which the clock-wire check then finds routed again. Three attempts missed (run route-22). Route-24 read the causes: four of the shorts are the M2 pins of three XOR2x1 cells that the patch places under kept clock wires, which the router does not report, and the slew misses are repeater nets that the routed ECO's second route runs 3 to 4 times their span (design review C17); a patch with XOR2x2 and a check of the new cells against kept clock wires was tried only up to the route. The revision is not signed off, its top fails `levels` for it, and its figures other than its sign-off runs', and its integration notes, are release-1.1's, made by the earlier ECO that routed the banks' clock wires again. `signoff/pending` lists these items.
- No uninterrupted `make signoff` of one commit since release 1.1: in route-24 the partitions came from route-22's clean build, the top's stages up to the threshold swaps from route-23 (commit dc12835, and b9c8443 for its routed ECO), and its edge, close and final stages, sign-off and hand-off from later commits, as the run records list. The issue's one clean `make signoff` and `make handoff` (about five hours) was not started in this run.
- The top's setup margin at SS is thin: +1.0 ps in sign-off, on paths from `res_ready` into the result registers, whose clock must come late at SS and near the mean at FF (run record route-24).
- Mutation survivor 104, in the comparison of `now` with half the counter's range past the sample under the limit (`now_below_top`), needs `now` within 65,536 cycles of that point, which no sequence within the interface reaches; it has no test. Survivor 90 (the dispatch's reset of `op_valid`) is settled by the mutant proof.
- The interface's "until 64 results are pending" (section Where requests meet, `res_ready` held low) is looser than the RTL, which holds 67 results (64 tags and 3 words in the output stage) before a header waits at dispatch. The bounds of 73 to 78 headers taken, which the bench checks, are exact.
- The base flow's own hold at SS on the reserved result nets, against the banks' budget, reads negative after the routed repair (-37.6 ps in release-1.1; RSZ-0064 left them). The base banks tie these nets, and sign-off holds them at 0.
- OpenSTA stopped on an assertion (std::vector index in `sta::TableBlock<Edge>`) in two flat timing sessions of route-21; those cases were not traced.
- The edge stage moves strong buffers out of the first rows and the rail ends after the routed ECO, and the close stage then repairs on the routed database; keeping strong buffers out of those zones at placement, or M5 straps at the row ends, would need neither move.
- `reg_addr[5]` and `reg_addr[7]` have no buffer beside their pins: their first cell, a hold buffer, stands 57 um in. Sign-off's `electrical` check passes them.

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
