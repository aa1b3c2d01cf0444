# didgeridoo-fpc

didgeridoo-fpc is the bidirectional MPLS flow-pairing classifier of a packet-capture ASIC, one per 400GbE link, in ASAP7 at 1.20 GHz. The front partition parses each packet's first 128 bytes, walks up to ten MPLS labels and orders the inner IPv4 or IPv6 endpoints into a 296-bit key that is the same for both directions. The top hashes the key to one of four bank partitions, each with 256 two-way buckets in eight SRAM macros and a read-modify-write pipeline that pairs the two directions, learns their label stacks and counts packets per rate window. Results leave in packet order through a reorder memory, one header per cycle.

![The top after detailed routing, run route-5: four banks, the spine between them, the front under the notch and the result stage below it, under the M8 and M9 straps](runs/images/top_route5.png)

The specification is [doc/plan.rst](doc/plan.rst), the port-level behaviour is [doc/interface.rst](doc/interface.rst), the review table is [doc/design_review.rst](doc/design_review.rst) and the notes for chip integration are [doc/integration.rst](doc/integration.rst). Runs are recorded in [runs/](runs/README.rst).

## Status

The design is not signed off: the front signs off, the top is open on three items and the bank fails on two. The RTL is frozen (see the specification, section RTL freeze). Every level is routed to GDS from committed files, each with a full `signoff run` recorded in [runs/route_5.rst](runs/route_5.rst) and `runs/signoff.csv`. Every failed sign-off item stands in [signoff/pending](signoff/pending) with its figure and cause.

The figures below come from run route-5 (the flow of commit abcfd2b, RTL of commit 71c9d4b) and from the bench at commit 71c9d4b. The bank and the front were taken from their routed databases of runs route-4 and route-3 through the new repair stage on the routed wires. The top was rebuilt from synthesis on their new views.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 833 ps, 25 ps setup uncertainty, 5% OCV | sign-off setup slack: top +1.4 ps, front +4.7 ps, bank -28.2 ps (16 endpoints); flat across the levels (own check) -22.0 ps, and -17.3 ps on paths between levels (the top's scan inputs and header inputs into the front) | route-5 |
| Hold at SS and FF | no negative slack | top +5.1 ps at SS and +2.1 ps at FF, front +23.9 ps at SS and +4.3 ps at FF, bank +18.2 ps at SS and -0.7 ps at FF (one macro address pin); flat -0.8 ps at SS and -1.5 ps at FF | route-5 |
| Skew at port registers | within 5% of the period (41.65 ps) | top 33.3 ps, front 18.2 ps, bank 34.6 ps. Across levels (own check, 30 ps): front passes, banks 34.3 to 46.1 ps | route-5 |
| Slew | 320 ps data, 60 ps clock | top and front pass both; bank 20 data pins over (worst 458 ps), clock 50.0 ps | route-5 |
| Static IR drop | 2% per rail: 0.8% in a partition, 1.2% at the top | bank 0.74%, front 0.60%; top 2.00% (VDD) and 2.03% (VSS) at the reorder memory's own supply pins, every cell and partition terminal at most 0.9% | route-5 |
| DRC and LVS | no error beyond a stock block's | top passes DRC (194 of 966 windows) and LVS, with no router violation; bank and front pass both | route-5 |
| Power on the sustained workload | reported | 404.6 mW for the whole block at the top; bank 89.0 mW (81.0 mW of it the macros'); front 22.5 mW | route-5 |
| Register clock, scan shift | 250 MHz asynchronous, 100 MHz | constrained in the `func` and `shift` modes; every chain of the final netlists shifts through (own check), the top's core chains with the partitions in them (3,297 to 3,303 flip-flops) and chain 8 (61) | route-5 |
| Port budgets | headers 330 ps, results 415 ps, register port 1.8 ns | in the SDC from the mean clock arrival; sdc and constrained pass at every level | route-5 |
| SLVT share | at most 32% of cells | top 3.6%, 2.8% over all levels (own check) | route-5 |
| Starting utilization | bank 52%, front 54% | bank 52.0%, front 53.9% | route-4, route-3 |
| Plain channels between partitions | at most 12 um | 10.02 um (three channels) | route-5 |
| Routing layers | partitions to M6, top to M7 | as specified at every level | route-5 |
| Header to result without contention | at most 26 cycles | 20 (parsed), 12 (unparsed), 21 for a second header on one bank | bench `test=latency`, 71c9d4b |
| Throughput on the named traffic model | at least 0.99 headers per cycle | 1.0000; close-reverse workload 0.9972 | bench `test=workload`, `test=reverse`, 71c9d4b |
| Coverage | 90% of lines and branches | 100% and 100% at every level | route-5 |
| Size | about 117,000 placed cells, 33 macros | 124,388 cells over all levels in the final layouts (own check), 33 macros | route-5 |
| Compare-stage slack for the fast-reroute revision | at least 60 ps | +52.6 ps on the flow's extraction of the routed bank | route-5 |

Closed:

- The specification, the reference and protocol models, the RTL and the bench. At every level lock, design, bench, mutants and coverage pass (100% of lines and branches), and CI runs them on every landing.
- A routed database and GDS of every level, with hand-off views of the partitions and a full sign-off run of each.
- The front: `signoff run signoff/fpc_front.toml` ends SIGNOFF PASS (run route-5).
- The top: `signoff run signoff/fpc_top.toml` ends SIGNOFF OPEN with 26 checks passed, among them slack, clocks, rtl, equiv, structure, routing, DRC and LVS, and only ir, electrical and levels open on the pending list (run route-5).
- The bank's clocks (port skew and clock-pin slew), IR drop, equivalence and routing.

Open:

- The bank's setup (-28.2 ps on 16 endpoints), one hold miss of 0.7 ps at FF and 20 slew misses. The routed repair round reroutes most nets from their guides, and nets that it repaired came back with more wire; a second round stopped in slew repair (`RSZ-0074`).
- The top's drop at the reorder memory's supply pins, 14 mV against the 8.4 mV of the top's share. The kit's view gives the memory's supply as short M4 stripes, and M6 straps of its own over the memory were left without vias in the one attempt.
- The top's ports without a buffer (1,075, the header bus and the core chains' scan inputs), which run straight into the front's buffered pins across a gap without rows for cells.
- The port skew across levels at the banks (own check, 34 to 46 ps against 30 ps), and flat timing across the levels (own check), which misses setup by 17.3 ps from the top's scan and header inputs into the front, where the top's own run with the front's view passes.
- The top's check of levels, which needs the bank's run to pass.
- The compare stage's 60 ps for the fast-reroute revision (52.6 ps), and the revision itself: a script copies the revision's changed logic into the routed bank, and equiv proves the result, but 690 cells were added against the 300 allowed, the new paths missed setup by up to 206 ps at global route, and its detailed route did not finish. The revision's configurations have not run.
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
| `make bank-place`, `make bank-final`, `make bank-views` | a level through placement, to GDS, or its hand-off views (also `front-`, `top-`) |
| `make signoff` | every level to GDS, `signoff run` at every level (recorded), then the project's own checks (hours, outside CI) |
| `make bump-sources` | the top's IR feed points at the bumps, written into `signoff/fpc_top.bumps.toml` |
| `make eco-frr-src` | the fast-reroute revision's sources in `build/frr/src` |
| `make eco-frr-bank` | the revision's changed logic copied into the routed bank, then its route, final database, GDS and views in `build/frr/fpc_bank` (does not yet complete) |

`build/` is meant to be a link to a cache folder. Every stage writes its checkpoint to `build/LEVEL/`, and each OpenROAD session uses eight threads unless `FLOW_THREADS` sets another count.
