# didgeridoo-fpc

didgeridoo-fpc is the bidirectional MPLS flow-pairing classifier of a packet-capture ASIC, one per 400GbE link, in ASAP7 at 1.20 GHz. The front partition parses each packet's first 128 bytes, walks up to ten MPLS labels and orders the inner IPv4 or IPv6 endpoints into a 296-bit key that is the same for both directions. The top hashes the key to one of four bank partitions, each with 256 two-way buckets in eight SRAM macros and a read-modify-write pipeline that pairs the two directions, learns their label stacks and counts packets per rate window. Results leave in packet order through a reorder memory, one header per cycle.

![The top of run route-23 after detailed routing, the routed ECO, the threshold swaps and the close stage: four banks, the spine between them, the front under the notch and the result stage below it, under the M8 and M9 straps](runs/images/top_route23.png)

The specification is [doc/plan.rst](doc/plan.rst), the port-level behaviour is [doc/interface.rst](doc/interface.rst), the review table is [doc/design_review.rst](doc/design_review.rst) and the notes for chip integration are [doc/integration.rst](doc/integration.rst). Runs are recorded in [runs/](runs/README.rst).

## Status

Release 1.1 (commit b5a9f54, run release-1.1, [runs/release_1_1.rst](runs/release_1_1.rst)) is the last release whose figures all come from one uninterrupted `make signoff` of one commit. Review findings C10 to C19 ([doc/design_review.rst](doc/design_review.rst)) found faults in its top and places where its checks were weaker than required. C10 to C15 were mended in runs route-21 and route-22. In run route-23 ([runs/route_23.rst](runs/route_23.rst)):

- C18 (serious): a busy bank kept its `now_window` across a jump of `now` or a change of WINDOW_SHIFT, and its scrub cleared live entries. Mended in the RTL (commits 0a2304f and f966641); `test=window` runs both failing sequences, which fail on the RTL of route-22.
- C19 (serious): at WINDOW_SHIFT 0 the lead held headers without contention for up to 570 cycles and the random-flows model gave 0.964 headers per cycle. The time base now keeps `now` below a limit taken from a sample of itself (specification, section Time base), and the interface's spread of the timestamps' delay is 1,024 windows. `test=latency` and `test=workload` run the failing cases at WINDOW_SHIFT 0, which fail on the RTL of route-22.
- C16: `scan_en` into chain 8 is timed in the shift mode at the test period, with both clocks from one tester clock and captures one clock at a time (integration notes, section Test program).
- C17: the fast-reroute revision with the clock wires kept still misses (open, below).

Run route-23 was built and signed off in one build folder, with fresh clones of the commits named here:

- `fpc_bank` and `fpc_front` end SIGNOFF PASS under the release bars (29 and 28 checks) in the `make signoff` of commit b9c8443. Their layouts are those of a `make signoff` of commit b7c1ed9 from an empty build folder (run route-22), whose inputs to these levels are unchanged since; their GDS equals release-1.1's.
- `fpc_top` was laid out again from its synthesis at commit dc12835 and through the new stage that closes its last misses at commit 2b72aef, on those partitions. It ends SIGNOFF FAIL in a recording run (`--record`, which wrote its figures into `runs/signoff.csv`) on two checks, with 27 passed: `ir` (static drop 1.37% on VDD and 1.33% on VSS against 1.2%, at one clock buffer) and `clocks` (port skew 43.3 ps at FF against 41.65 ps on 10 of 200 port registers). Its timing closes in sign-off in both modes: +0.4 ps of setup and +4.5 ps of hold at SS, +116.1 and +1.7 ps at FF in `func`; `drc`, `lvs` and `levels` pass. No run with the release bars was made on it.
- `fpc_bank_frr` ends SIGNOFF FAIL on `routing`, `lvs` and `electrical` (C17), and `fpc_top_frr`, which takes that bank, misses `ir` and `clocks` with the base top's layout and `levels` with that bank. Both are listed in `signoff/pending`.
- `make handoff` of both revisions was started on these layouts and had not ended when the run stopped, so the hand-off views and the integration notes' figures other than the scan chains are still release-1.1's.

Figures marked route-23 are from that run; those marked release-1.1 are from that run's layouts (the bank and front are the same layouts). The bench's figures are from the bench of commit 2b72aef.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 833 ps, 25 ps setup uncertainty, 5% OCV | front +4.7 ps, bank +9.8 ps and top +0.4 ps in sign-off; flat across the levels (own check) -1.3 ps in `func` (from `u_bank2/op_credit` into the skid's clock gate; misses), `shift` passes. Revision (release-1.1): revised bank +10.7 ps, top +11.9 ps | route-23, release-1.1 |
| Hold at SS and FF | no negative slack | front +23.9 and +4.3 ps, bank +18.3 and +2.1 ps, top +4.5 and +1.7 ps in sign-off; flat +4.5 ps at SS in `func` (own check) | route-23 |
| Skew at port registers | within 5% of the period (41.65 ps), at each level and across a partition's ports | front 18.2 ps, bank 34.6 ps and top 43.3 at FF (misses, 10 of 200 port registers; 41.65 at most) ps in `func` at SS (sign-off); across levels (own check): banks 37.7, 34.0, 36.4 and 34.3 ps, front 36.2 ps (revision: bank 0 at 41.7 ps, misses) | route-23 |
| Slew | 320 ps data, 60 ps clock | pass at every base level (sign-off's electrical and clocks checks); the revised bank misses (530 ps at SS) | route-23 |
| Static IR drop | 2% per rail: 0.8% in a partition, 1.2% at the top | front 0.65%, bank 0.74%, top 1.37% on VDD and 1.33% on VSS (misses, at one clock buffer) (sign-off) | route-23 |
| Ports | a buffer or pad at every digital port | pass at every base level; the top's reset ports get their buffers in the close stage | route-23 |
| DRC and LVS | no error beyond a stock block's | bank and front pass; top LVS passes, DRC passes (sign-off) | route-23 |
| Power on the sustained workload | reported | 411.9 mW for the whole block; front 24.2 mW; bank 89.3 mW (the workload is now mostly at WINDOW_SHIFT 0) | route-23 |
| Register clock, scan shift | 250 MHz asynchronous, 100 MHz | constrained in the `func` and `shift` modes; in `shift` both clocks come from one tester clock, so `scan_en` into chain 8 is timed at the test period; every chain of the base's final netlists shifts through (own check) | route-23 |
| Port budgets | headers 330 ps, results 415 ps, register port 1.8 ns | in the SDC from the mean clock arrival; sdc and constrained pass at every base level | route-23 |
| SLVT share | at most 32% of cells | 3.6% over all levels (4,704 of 129,477 cells), top 6.7% (own check) | route-23 |
| Starting utilization | bank 52%, front 54% | bank 52.0%, front 53.9% | route-23 |
| Die area (goal at RTL freeze) | bank 13,730, front 5,568, top 93,166 um2 | 13,730, 5,567.9 and 93,165 um2 | route-23 |
| Plain channels between partitions | at most 12 um | 10.02 um (three channels) | route-23 |
| Routing layers | partitions to M6, top to M7 | as specified at every base level | route-23 |
| Header to result without contention | at most 26 cycles | 20 (parsed), 12 (unparsed), 21 for a second header on one bank; the time base adds one cycle to a header whose timestamp lies outside the 4,096-cycle block of `now` and the next, up to four after a dispatch that clears the table, and up to three at a write of WINDOW_SHIFT (specification, section Latency); the longest over 150,000 cycles at WINDOW_SHIFT 0 is 20, and 23 across a write from code 12 to 2 | bench `test=latency` at 2b72aef |
| Throughput on the named traffic model | at least 0.99 headers per cycle | 1.0000 at the reset values and 1.0000 at WINDOW_SHIFT 0 (140,000 cycles); close-reverse workload 0.9972 | bench at 2b72aef |
| Coverage | 90% of lines and branches | 100% and 100% at every level | route-23 |
| Size | about 117,000 placed cells, 33 macros | 129,477 cells over all levels in the final layouts (own check), 33 macros | route-23 |
| Compare-stage slack for the fast-reroute revision | at least 60 ps | +76.4 ps at SS into the bank's compare registers (own check, `scripts/compare_slack.tcl`) | route-23 (bank equal to release-1.1's) |
| Cells added or moved by the fast-reroute revision | at most 300 a bank, none at the top | 290 added in the revision with the clock wires kept (sign-off's `eco_cells`, not signed off); 294 added, none moved, 15 resized in the revision of release-1.1 | route-23, release-1.1 |

Closed:

- The specification, the reference and protocol models, the RTL and the bench. `test=held_quiet`, `test=window`, `test=latency` and `test=workload` run the sequences of findings C10, C15, C18 and C19, each failing on the RTL before its mend, and the limit and catch-up checks of the time base. At every level lock, design, bench, mutants and coverage pass (100% of lines and branches), and CI runs them on every landing, and lock, design and bench of both revision configurations after `make eco-frr-src`.
- `fpc_bank` and `fpc_front` end SIGNOFF PASS under the release bars (route-23).
- The top's functional and shift timing at every corner in sign-off, its `drc`, `lvs`, `electrical` (the reset ports now have port buffers), `crossings`, `constrained` and `levels` on the new RTL (route-23).
- `scan_en` into chain 8 and its clock gate is timed in the shift mode at SS, TT and FF (C16).
- `make signoff` counts every sign-off verdict other than SIGNOFF PASS, a non-zero exit and a missing verdict as failures (`tests/signoff_verdict_bad.sh`, in CI).
- The project's own checks on route-23's layouts: scan shift through every chain of both revisions, the mutant and reset proofs, the four-state simulation, the targets of the base (SLVT share, utilization, channels, port skew across levels), the compare stage, and flat timing in the `shift` mode pass; flat timing in the `func` mode at SS, the revision's port skew across levels and its clock wires miss (Open).
- The fast-reroute bank's ECO keeps every clock wire of the base except on the three leaves that its flip-flops join and on any clock net that its third route releases, which it lists; `scripts/check_clock_wires.tcl` compares them (seen to fail on bad inputs by `tests/clock_wires_bad.sh`).
- The reserved result nets of the banks are timed and repaired as live nets in the base top's flow, and the revision's top has its own constraints with bit 58 live. GDS is written without time stamps.

Open:

- The fast-reroute revision with the clock wires kept (C17): its bank ends with 5 shorts on M2 between new or rerouted nets and clock leaves (`routing`, `lvs`), and two nets over the slew limit (530 ps at `_17763_/B` at SS, `electrical`), after a second route and a third that released the two clock nets among the sources (`_10734__region_1`, `delaynet_14_clk_core`), which the clock-wire check then finds routed again. Three attempts missed (run route-22). The revision is not signed off, and its figures other than its sign-off run's, and its integration notes, are release-1.1's, made by the earlier ECO that routed the banks' clock wires again. `signoff/pending` lists these items.
- No uninterrupted `make signoff` of one commit since release 1.1: in route-23 the partitions came from route-22's clean build, the top's stages before the new close stage from commit dc12835, and its sign-off, the record of its figures and the hand-off from later commits, as the run record lists.
- Mutation survivor 104, in the comparison of `now` with half the counter's range past the sample under the limit (`now_below_top`), needs `now` within 65,536 cycles of that point, which no sequence within the interface reaches; it has no test. Survivor 90 (the dispatch's reset of `op_valid`) is settled by the mutant proof.
- The interface's "until 64 results are pending" (section Where requests meet, `res_ready` held low) is looser than the RTL, which holds 67 results (64 tags and 3 words in the output stage) before a header waits at dispatch. The bounds of 73 to 78 headers taken, which the bench checks, are exact.
- The base flow's own hold at SS on the reserved result nets, against the banks' budget, reads negative after the routed repair (-37.6 ps in release-1.1; RSZ-0064 left them). The base banks tie these nets, and sign-off holds them at 0.
- OpenSTA stopped on an assertion (std::vector index in `sta::TableBlock<Edge>`) in two flat timing sessions of route-21; those cases were not traced.
- The edge stage moves strong repeaters out of the first rows after the routed ECO, and the close stage then repairs on the routed database; keeping strong repeaters out of the edge rows at placement would need neither move.
- No SIGNOFF PASS of the top on the new RTL. Sign-off's `ir` misses: 1.37% of static drop on VDD and 1.33% on VSS, at `wire6988`, a BUFx16f of the register port's clock tree at the left end of a short row segment beside a partition (306.1, 51.0 um); the edge stage keeps strong buffers out of the bottom rows only. Sign-off's `clocks` misses: 10 port registers of the reorder memory's output skid stand up to 43.3 ps from the port registers' mean at FF after the clock ports stage's threshold swaps, against 41.65 ps. Both are in `signoff/pending`.
- The top's setup margin at SS is thin: +0.4 ps in sign-off after the close stage, on paths from `res_ready` into the result registers and from the banks' credit pulses into the skid's clock gates, and flat timing across the levels reads -1.3 ps at SS in `func` on the latter (-0.9 ps in the revision), where the top alone reads it on the partitions' views.
- No `make handoff` of the new layouts has ended; the hand-off views are release-1.1's.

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
