# didgeridoo-fpc

didgeridoo-fpc is the bidirectional MPLS flow-pairing classifier of a packet-capture ASIC, one per 400GbE link, in ASAP7 at 1.20 GHz. The front partition parses each packet's first 128 bytes, walks up to ten MPLS labels and orders the inner IPv4 or IPv6 endpoints into a 296-bit key that is the same for both directions. The top hashes the key to one of four bank partitions, each with 256 two-way buckets in eight SRAM macros and a read-modify-write pipeline that pairs the two directions, learns their label stacks and counts packets per rate window. Results leave in packet order through a reorder memory, one header per cycle.

![Bank after detailed routing, run route-3](runs/images/bank_route3.png)

The specification is [doc/plan.rst](doc/plan.rst), the port-level behaviour is [doc/interface.rst](doc/interface.rst), the review table is [doc/design_review.rst](doc/design_review.rst) and the notes for chip integration are [doc/integration.rst](doc/integration.rst). Runs are recorded in [runs/](runs/README.rst).

## Status

The design is not signed off. The RTL is frozen (see the specification, section RTL freeze). The bank and the front are routed to GDS with hand-off views, and each has a full `signoff run`, recorded in [runs/route_3.rst](runs/route_3.rst) and `runs/signoff.csv`. The top has reached the end of global routing, with congestion and -124.9 ps of setup after repair; its detailed route stopped at two result pins on the bottom edge (DRT-0255), so it has no routed database or sign-off run yet. Every failed sign-off item stands in [signoff/pending](signoff/pending) with its figure and cause.

The figures below come from run route-3 (the flow of commit bf50c79, RTL of commit 71c9d4b), whose sign-off runs are in `runs/signoff.csv`, and from the bench at the same commit.

| Target | Specification | Measured | Run and commit |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 833 ps, 25 ps setup uncertainty, 5% OCV | sign-off setup slack: front -1.7 ps (one endpoint), bank -135.0 ps (14 endpoints); top not routed (-11.2 ps after its tree, -124.9 ps at global route) | route-3, bf50c79 |
| Hold at SS and FF | no negative slack | front -4.8 ps at FF (three endpoints); bank -78.1 ps at SS, -90.7 ps at FF | route-3, bf50c79 |
| Skew at port registers | within 5% of the period (41.65 ps) | front 18 ps, bank 73 ps | route-3, bf50c79 |
| Slew | 320 ps data, 60 ps clock | front 38 pins over (worst 336 ps); bank 83 pins over (worst 623 ps), clock 65.6 ps at TT | route-3, bf50c79 |
| Static IR drop | 2% per rail: 0.8% in a partition, 1.2% at the top | front 0.60%; bank 1.15% (VDD), 0.97% (VSS); top not run | route-3, bf50c79 |
| DRC and LVS | no error beyond a stock block's | front and bank pass both, 0 router violations | route-3, bf50c79 |
| Power on the sustained workload | reported | front 22.5 mW, bank 86.6 mW (81.0 mW of it the macros') | route-3, bf50c79 |
| Register clock, scan shift | 250 MHz asynchronous, 100 MHz | constrained in the `func` and `shift` modes; crossings pass at the bank and front; every chain of the bank and front shifts through | route-3, bf50c79 |
| Port budgets | headers 330 ps, results 415 ps, register port 1.8 ns | in the SDC from the mean clock arrival; sdc and constrained pass at the bank and front | route-3, bf50c79 |
| SLVT share | at most 32% of cells | bank 2.8%, front 2.1% (final) | route-3, bf50c79 |
| Starting utilization | bank 52%, front 54% | bank 52.0%, front 53.9%; final 68.1% and 65.8% | route-3, bf50c79 |
| Plain channels between partitions | at most 12 um | 10.02 um (three channels) | route-3, bf50c79 |
| Routing layers | partitions to M6, top to M7 | bank and front routed to M6; top not routed | route-3, bf50c79 |
| Header to result without contention | at most 26 cycles | 20 (parsed), 12 (unparsed), 21 for a second header on one bank | bench `test=latency`, 71c9d4b |
| Throughput on the named traffic model | at least 0.99 headers per cycle | 1.0000; close-reverse workload 0.9972 | bench `test=workload`, `test=reverse`, 71c9d4b |
| Coverage | 90% of lines and branches | 100% and 100% at every level | CI, bf50c79 |
| Size | about 117,000 placed cells, 33 macros | bank 17,960 four times, front 22,041, top not routed; 33 macros | route-3, bf50c79 |
| Compare-stage slack for the fast-reroute revision | at least 60 ps | +29.1 ps at placement, -19.2 ps at sign-off of the routed bank (`u_compare_way1.way_restart`) | route-3, bf50c79 |

Closed:

- The specification, the reference and protocol models, the RTL and the bench. At every level lock, design, bench, mutants (bank 29/30 and 20/20, front 30/30 and 20/20, top 29/30 and 19/20) and coverage (100% of lines and branches) pass, and CI runs them on every landing.
- The bank's global-route congestion of run route-1, removed by a partial blockage above the rate macros (run route-2).
- The front's IR drop, 0.60% with M6 straps every 5.4 um (run route-3, against 1.11% at 10.8 um).
- The front's sign-off passes 24 checks in run route-3, among them equiv, rtl, gatesim, crossings, clocks, sdc, power, ir, routing, drc and lvs.

Open:

- The bank's clock tree: every gated branch spans the whole outline, and its leaf nets add 150 to 200 ps after routing, which causes the bank's setup, hold, port-skew and clock-slew misses (run route-3). The next step is in the floorplan and the gating, not in the tree builder's settings.
- The bank's IR drop in the middle column, and the last picoseconds of the front's slack and slew. Port buffers at the partitions' placement are in the flow but not yet run to the end; larger front margins were tried and withdrawn (run route-3).
- The top: global routing ends congested at the corridor between bank 1 and the front and at the spine's right end, and detailed routing finds no access to two result pins on the bottom edge; no routed top, GDS, top sign-off, flat timing or full-chain scan simulation yet.
- The compare stage's 60 ps for the fast-reroute revision, and the revision's layout ECO and sign-off configurations.
- Three surviving mutants are listed in [runs/route_3.rst](runs/route_3.rst) with the reason each is not caught.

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
| `make bank-place`, `make bank-final`, `make bank-views` | a level through placement, to GDS, or its hand-off views (also `front-`, `top-`) |
| `make signoff` | every level to GDS, `signoff run` at every level (recorded), then the project's own checks (hours, outside CI) |
| `make bump-sources` | the top's IR feed points at the bumps, written into `signoff/fpc_top.bumps.toml` |
| `make eco-frr-src` | the fast-reroute revision's sources in `build/frr/src` |

`build/` is meant to be a link to a cache folder. Every stage writes its checkpoint to `build/LEVEL/`, and each OpenROAD session uses eight threads.
