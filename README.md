# didgeridoo-fpc

didgeridoo-fpc is the bidirectional MPLS flow-pairing classifier of a packet-capture ASIC, one per 400GbE link, in ASAP7 at 1.20 GHz. The front partition parses each packet's first 128 bytes, walks up to ten MPLS labels and orders the inner IPv4 or IPv6 endpoints into a 296-bit key that is the same for both directions. The top hashes the key to one of four bank partitions, each with 256 two-way buckets in eight SRAM macros and a read-modify-write pipeline that pairs the two directions, learns their label stacks and counts packets per rate window. Results leave in packet order through a reorder memory, one header per cycle.

![The top of run route-27 after detailed routing, the routed ECO, the threshold swaps, the edge stage and the close stage: four banks, the spine between them, the front under the notch and the result stage below it, under the M8 and M9 straps](runs/images/top_route27.png)

The specification is [doc/plan.rst](doc/plan.rst), the port-level behaviour is [doc/interface.rst](doc/interface.rst), the review table is [doc/design_review.rst](doc/design_review.rst) and the notes for chip integration are [doc/integration.rst](doc/integration.rst). Runs are recorded in [runs/](runs/README.rst).

## Status

Release 1.1 (commit b5a9f54, run release-1.1, [runs/release_1_1.rst](runs/release_1_1.rst)) is the last release whose figures all come from one uninterrupted `make signoff` of one commit. Review findings C10 to C23 ([doc/design_review.rst](doc/design_review.rst)) found faults in its top and places where its checks were weaker than required. All but C17 are mended. C18 to C23 changed the top's RTL (the time base and the dispatch's credits). Run route-27 ([runs/route_27.rst](runs/route_27.rst)) laid the top out again for C23, from an empty build folder:

- C20: a hold decided against the limit before it rose moved `now` past the header that the new limit released, and the scrub then cleared entries that later headers found live. A hold now counts only while its limit stands.
- C21: a lone header waited 560 to 575 cycles for the limit about 64,000 cycles after a stall of `res_ready` shorter than 2,048 windows. `now` now runs on while a header waits until it lies 2,048 windows past it, and a second time register, `clock`, lets `now` catch up after a long stall.
- C22: the first layout of that RTL missed setup at SS by 41.3 ps on the path from a bank's credit pulse into the key skid's clock gates; a returned credit is now spent from the next cycle.
- C23: after a stall of 130,000 cycles, headers every 10 to 14 cycles never left the four banks empty together for nine cycles, so no pass of the scrub ended, and a header met the limit about 64,560 cycles after the drain and waited 654 to 658 cycles. Each bank now counts its own idle scrubs, which the top follows slot by slot from the bank's credits and credit pulses, so idle slots between operations count at any spacing.

Where the figures come from:

- `fpc_top`: the top of route-27, built from its synthesis at commit 010c789 and from its close stage at commit 323b0d0 (a buffer of its own for each register whose clock edge is past the bar) on the partitions below. Under the release bars it ends SIGNOFF PASS, 30 checks passed (commit 323b0d0), its `record` check passing against the figures recorded at commit 7179f95.
- `fpc_bank` and `fpc_front`: built from empty in route-27's build folder from this tree's partition sources, and signed off under the release bars (SIGNOFF PASS, 29 and 28 checks). Their GDS have the SHA-256 of release-1.1's (669c5f97ec8e22dd and 6583c91b0749e4ab).
- The fast-reroute revision: its bank was built again in route-27's folder (the ECO that keeps the clock wires, C17) and still ends with its clock-wire check failing on 2 nets; its release run ends SIGNOFF FAIL on `routing`, `lvs` and `electrical` (27 passed), with route-26's figures. Its top was made from route-27's base top (`make eco-frr-top`), and its record renewed at commit 323b0d0; its release run ends SIGNOFF FAIL on `levels` alone (30 passed, commit 323b0d0), since the revised bank is not signed off, and its port skew at FF is 28.1 ps, as the base top's. The revision is not signed off.
- `make handoff-base` ran on route-27's layouts: the read-back of the views agrees with the top at SS and FF on all 1,236 ports, the hand-off's drop report reads 1.08% and 0.78%, and its flat timing repeats the func-mode miss at SS. `make handoff` then ran the revision's hand-off and the comparison of both revisions, which passes: the revision's read-back agrees on all 1,236 ports at SS and FF, and its flat timing misses in the func mode at SS, as the base does, and in the func and shift modes at FF by 0.5 ps of hold (Open). The figures in the integration notes ([doc/integration.rst](doc/integration.rst)) are still those of route-25's base hand-off and route-24's revision; they were not written again from route-27's.

The bench's figures are from the sign-off run of route-27's top.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 833 ps, 25 ps setup uncertainty, 5% OCV | front +4.7 ps, bank +9.8 ps and top +6.5 ps in sign-off; flat across the levels (own check) misses in `func` at SS by 12.3 ps (Open), `shift` passes. Revised bank (release-1.1) +10.7 ps | route-27, release-1.1 |
| Hold at SS and FF | no negative slack | front +23.9 and +4.3 ps, bank +18.3 and +2.1 ps, top +5.5 and +4.0 ps in sign-off; flat +5.5 and +1.0 ps in `func` (own check) | route-27 |
| Skew at port registers | within 5% of the period (41.65 ps), at each level and across a partition's ports | front 18.2 ps, bank 34.6 ps, top 37.2 ps at SS and 28.1 ps at FF (sign-off's clocks check); across levels (own check): banks 34.4, 34.4, 35.1 and 35.3 ps, front 40.9 ps | route-27 |
| Slew | 320 ps data, 60 ps clock | pass at every base level (sign-off's electrical and clocks checks; top clock slew 52.2 ps at TT, after the close stage's buffers for two far clock sinks); the revised bank misses (530 ps at SS) | route-27 |
| Static IR drop | 2% per rail: 0.8% in a partition, 1.2% at the top | front 0.65%, bank 0.74%, top 1.08% on VDD and 0.78% on VSS (sign-off) | route-27 |
| Ports | a buffer or pad at every digital port | pass at every base level; the close stage gives every input port of the top without a buffer on its net one beside its pin | route-27 |
| DRC and LVS | no error beyond a stock block's | pass at every base level (sign-off); the revised bank fails on 5 M2 shorts | route-27 |
| Power on the sustained workload | reported | 411.1 mW for the whole block; front 24.2 mW; bank 89.3 mW | route-27 |
| Register clock, scan shift | 250 MHz asynchronous, 100 MHz | constrained in the `func` and `shift` modes; in `shift` both clocks come from one tester clock, so `scan_en` into chain 8 is timed at the test period; every chain of the base's final netlists shifts through (own check) | route-23 |
| Port budgets | headers 330 ps, results 415 ps, register port 1.8 ns | in the SDC from the mean clock arrival; sdc and constrained pass at every base level | route-23 |
| SLVT share | at most 32% of cells | 3.9% over all levels (5,039 of 130,314 cells), top 7.6% (own check) | route-27 |
| Starting utilization | bank 52%, front 54% | bank 52.0%, front 53.9% | route-23 |
| Die area (goal at RTL freeze) | bank 13,730, front 5,568, top 93,166 um2 | 13,730, 5,567.9 and 93,165 um2 | route-23 |
| Plain channels between partitions | at most 12 um | 10.02 um (three channels) | route-23 |
| Routing layers | partitions to M6, top to M7 | as specified at every base level | route-23 |
| Header to result without contention | at most 26 cycles | 20 (parsed), 12 (unparsed), 21 for a second header on one bank; the time base adds one cycle to a header whose timestamp lies outside the 4,096-cycle block of `now` and the next, up to four after a dispatch that clears the table, and up to three at a write of WINDOW_SHIFT (specification, section Latency); the longest over 150,000 cycles at WINDOW_SHIFT 0 is 20, and 23 across a write from code 12 to 2; after stalls of `res_ready` of 33,000 to 192,000 cycles at WINDOW_SHIFT 0 no lone header took more than 21, and after a stall of 130,000 cycles headers every 10 to 14 cycles, or every 3 cycles over the banks in turn, took at most 20 (Open: a bank fed in every one of its slots) | bench `test=latency` (RTL of 010c789) |
| Throughput on the named traffic model | at least 0.99 headers per cycle | 1.0000 at the reset values and 1.0000 at WINDOW_SHIFT 0 (140,000 cycles); close-reverse workload 0.9948 | bench in the sign-off run of route-27 |
| Coverage | 90% of lines and branches | 100% and 100% at every level | route-25 |
| Size | about 117,000 placed cells, 33 macros | 130,314 cells over all levels in the final layouts (own check), 33 macros | route-27 |
| Compare-stage slack for the fast-reroute revision | at least 60 ps | +76.4 ps at SS into the bank's compare registers (own check, `scripts/compare_slack.tcl`) | route-27 (bank equal to release-1.1's) |
| Cells added or moved by the fast-reroute revision | at most 300 a bank, none at the top | 290 added in the revision with the clock wires kept (sign-off's `eco_cells`, not signed off); 294 added, none moved, 15 resized in the revision of release-1.1 | route-23, release-1.1 |

Closed:

- The specification, the reference and protocol models, the RTL and the bench. `test=held_quiet`, `test=window`, `test=latency` and `test=workload` run the sequences of findings C10, C15, C18, C19, C20 (`test_pass_release`), C21 and C23 (`test_stall_gap`), each failing on the RTL before its mend, the limit and catch-up checks of the time base, and probes right behind a jump of the time. `scripts/pass_check_sim.sh` binds a check into the RTL simulation that every pass's scrubs wrote back every bucket of every bank against a window at or above the pass's base (5,133 pass ends in the seven bench runs in which passes end, at least 316 write-backs a bank a pass, the count at which a pass ends, at commit 010c789), and is seen to fail on passes of 201 scrubs (`tests/pass_check_bad.sh`); both run in CI. At every level lock, design, bench, mutants and coverage pass (100% of lines and branches), and CI runs them on every landing, and lock, design and bench of both revision configurations after `make eco-frr-src`.
- `fpc_bank`, `fpc_front` and `fpc_top` end SIGNOFF PASS under the release bars (route-27). The top's port skew is 37.2 ps at SS and 28.1 ps at FF against 41.65 ps, and its slowest register clock edge 52.2 ps at TT: the close stage gives every register whose clock edge at SS is past the bar of 60 ps a buffer of its own, halfway from its net's driver (two on route-27). Its FF pass can still give a far clock leaf a repeater on the wire from its driver; route-27's top needed none.
- `scan_en` into chain 8 and its clock gate is timed in the shift mode at SS, TT and FF (C16).
- `make signoff` counts every sign-off verdict other than SIGNOFF PASS, a non-zero exit and a missing verdict as failures (`tests/signoff_verdict_bad.sh`, in CI).
- The project's own checks on route-27's base layouts pass: scan shift through every chain, the targets of every level (SLVT share 3.9% over all levels and 7.6% at the top, utilization, channels, port skew across levels 34.4 to 35.3 ps at the banks and 40.9 ps at the front), the compare stage, and flat timing in the shift mode at SS and FF and in the func mode at FF. Flat timing in the func mode at SS misses (Open). On the RTL of commit 010c789 the mutant proofs, the four-state simulation and the scrub pass check pass; the bank reset proof reads only the bank's RTL, which has not changed since route-25, where it passed, and was not run again. On the revision's layouts the targets pass at every level (port skew across levels 37.8 to 39.1 ps at the banks, 40.9 ps at the front), flat timing in the func mode at SS misses by 11.4 ps on the base's path, the clock-wire check fails (C17), and scan shift passes through every chain of the revised bank and top; the revision's flat timing in the shift mode and in the func mode at FF ran only in its hand-off (below), and its mutant and reset proofs were not run on route-27.
- The hand-off Liberty views take out of each input's setup and hold arcs only the delay of the specification's driver into the pin's capacitance, as the chip's session adds it back; the read-back at SS and FF had disagreed by up to 9.8 ps on `reg_addr[5]` and `reg_addr[7]`, whose wires to their first cell are 57 um long.
- The fast-reroute bank's ECO keeps every clock wire of the base except on the three leaves that its flip-flops join and on any clock net that its third route releases, which it lists; `scripts/check_clock_wires.tcl` compares them (seen to fail on bad inputs by `tests/clock_wires_bad.sh`).
- The reserved result nets of the banks are timed and repaired as live nets in the base top's flow, and the revision's top has its own constraints with bit 58 live. GDS is written without time stamps.

Open:

- The fast-reroute revision with the clock wires kept (C17): its bank ends with 5 shorts on M2 between new or rerouted nets and clock leaves (`routing`, `lvs`), and two nets over the slew limit (530 ps at `_17763_/B` at SS, `electrical`), after a second route and a third that released the two clock nets among the sources (`_10734__region_1`, `delaynet_14_clk_core`), which the clock-wire check then finds routed again. Three attempts missed (run route-22). Route-24 read the causes: four of the shorts are the M2 pins of three XOR2x1 cells that the patch places under kept clock wires, which the router does not report, and the slew misses are repeater nets that the routed ECO's second route runs 3 to 4 times their span (design review C17); a patch with XOR2x2 and a check of the new cells against kept clock wires was tried only up to the route. The revision is not signed off, and its figures other than its sign-off runs', and its integration notes, are release-1.1's, made by the earlier ECO that routed the banks' clock wires again. `signoff/pending` lists these items.
- No uninterrupted `make signoff` of one commit since release 1.1. Route-25 began as one from an empty build folder, but its top missed setup (C22); route-26 and route-27 ran the stages of `make signoff` by hand from an empty build folder, with the top's close stage at a later commit than its synthesis, as their records list.
- The close stage's placement estimate for a clock repeater is optimistic: it put the core reset synchronizer 2.8 ps from the mean at FF, where the routed wires put it 31.3 ps after it (run route-26). The step keeps no margin for that difference beyond the bar less 4 ps.
- The routed repair splits a leaf's far registers onto one buffer at their centroid even when they stand far apart (`flow/scripts/repair_routed.tcl`); on route-27 that left one register 108 um from its buffer with a 109.0 ps clock edge at SS, which the close stage's far clock sink step then mended.
- The top's setup margin at SS is thin: +6.5 ps in sign-off (route-27), from the front's key output into the key skid, and +3.1 ps in route-26 on paths from `res_ready` into the reorder memory's skid registers, whose clock must come late at SS and near the mean at FF.
- Mutation survivors without a test: one in the comparison of `now` with half the counter's range past the sample under the limit (`now_below_top`), which needs `now` within 65,536 cycles of that point, and one in `head_moves_clock`, which needs a timestamp 2^31 - 12,288 to 2^31 - 1 cycles past `clock`, reachable only after a stall of about 1.7 s (hours of simulation). Survivor 90 (the dispatch's reset of `op_valid`) is settled by the mutant proof.
- After a stall in which a header waited at dispatch for more than 5,056 windows less 82,944 cycles (2,464 windows at WINDOW_SHIFT 0), a header can wait for the limit until the time base has caught up: about 5,200 cycles after the drain with the banks idle, and about 6,100 with a header every three cycles over the banks in turn. After that, a pass counts the idle slots between each bank's operations at any spacing, but a bank that takes an operation in every one of its slots, one every second cycle, has none and scrubs only when forced. A header that meets the limit during such a run, up to 82,944 cycles after the drain, stops it at dispatch and waits about 650 cycles for the pass that the then idle banks complete, over the bound of 26 cycles (specification, section Time base). This is found by reasoning; the bench has no such sequence. The bench's stalls of 100,000 to 192,000 cycles, with lone headers, headers every 10 to 14 cycles or every 3 cycles over the banks in turn, gave no wait at all.
- The interface's "until 64 results are pending" (section Where requests meet, `res_ready` held low) is looser than the RTL, which holds 67 results (64 tags and 3 words in the output stage) before a header waits at dispatch. The bounds of 73 to 78 headers taken, which the bench checks, are exact.
- The base flow's own hold at SS on the reserved result nets, against the banks' budget, reads negative after the routed repair (-37.6 ps in release-1.1; RSZ-0064 left them). The base banks tie these nets, and sign-off holds them at 0.
- Flat timing across the levels in the func mode at SS misses by 12.3 ps in the base and 11.4 ps in the revision (run route-27), from the top's `op_valid[0]` register, whose leaf comes late (621.2 ps) and which drives the bank's pin through an INVx2, into the clock gate `_19324_` inside bank 0; the top's own view of the bank passes it (sign-off's `slack` passes). The route-24 top passed at +1.5 ps. The flow has no close-stage step on such paths into the partitions.
- Flat timing of the revision at FF misses hold by 0.5 ps in the func and shift modes, from `hdr_data[266]` into the front's `u_skid.spare_data[217]`, where the base reads +1.0 ps on the same path (run route-27, in the revision's hand-off). The revision's own-check run of flat timing at FF was not made outside the hand-off.
- OpenSTA stopped on an assertion (std::vector index in `sta::TableBlock<Edge>`) in two flat timing sessions of route-21; those cases were not traced.
- The edge stage moves strong buffers out of the first rows and the rail ends after the routed ECO, and the close stage then repairs on the routed database; keeping strong buffers out of those zones at placement, or M5 straps at the row ends, would need neither move.
- `reg_addr[7]` has no buffer beside its pin in route-24's layout; in route-25 the close stage gives every input port without a buffer on its net one beside its pin.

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
