# didgeridoo-fpc

didgeridoo-fpc is the bidirectional MPLS flow-pairing classifier of a packet-capture ASIC, one per 400GbE link, in ASAP7 at 1.20 GHz. The front partition parses each packet's first 128 bytes, walks up to ten MPLS labels and orders the inner IPv4 or IPv6 endpoints into a 296-bit key that is the same for both directions. The top hashes the key to one of four bank partitions, each with 256 two-way buckets in eight SRAM macros and a read-modify-write pipeline that pairs the two directions, learns their label stacks and counts packets per rate window. Results leave in packet order through a reorder memory, one header per cycle.

![The top after detailed routing, run route-4: four banks, the spine between them, the front under the notch and the result stage below it](runs/images/top_route4.png)

The specification is [doc/plan.rst](doc/plan.rst), the port-level behaviour is [doc/interface.rst](doc/interface.rst), the review table is [doc/design_review.rst](doc/design_review.rst) and the notes for chip integration are [doc/integration.rst](doc/integration.rst). Runs are recorded in [runs/](runs/README.rst).

## Status

The design is not signed off. The RTL is frozen (see the specification, section RTL freeze). Every level is routed to GDS from committed files, and each has a full `signoff run`, recorded in [runs/route_4.rst](runs/route_4.rst) (bank and top) and [runs/route_3.rst](runs/route_3.rst) (front), with its figures in `runs/signoff.csv`. Every failed sign-off item stands in [signoff/pending](signoff/pending) with its figure and cause.

The figures below come from run route-4 (the flow of commit 6ab615f, RTL of commit 71c9d4b) for the bank and the top, from run route-3 (the flow of commit bf50c79) for the front, which was not rebuilt at commit 6ab615f; the later flow changes are level hooks and settings that the front does not use, and its port buffers are off again, and from the bench at commit 71c9d4b.

| Target | Specification | Measured | Run and commit |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 833 ps, 25 ps setup uncertainty, 5% OCV | sign-off setup slack: top -20.0 ps (22 endpoints; -128.5 ps from `rst_core_n` in the `shift` mode), bank -17.7 ps (4 endpoints), front -1.7 ps (one endpoint); flat across the levels -21.0 ps | route-4, 6ab615f; front route-3, bf50c79 |
| Hold at SS and FF | no negative slack | top -9.0 ps at SS, -14.1 ps at FF; bank -48.0 ps at SS, -64.7 ps at FF (scan paths); front -4.8 ps at FF; flat -48.0 and -64.7 ps, the bank's | route-4, 6ab615f; front route-3 |
| Skew at port registers | within 5% of the period (41.65 ps) | top passes; bank 52.5 ps; front 18 ps. Across levels (own check, 30 ps): front 19.5 ps, banks 54.0 to 59.8 ps | route-4, 6ab615f; front route-3 |
| Slew | 320 ps data, 60 ps clock | top 16 pins over (worst 426 ps), clock passes; bank 35 pins over (worst 431 ps), clock 110.7 ps at TT on 6 pins; front 38 pins over (worst 336 ps) | route-4, 6ab615f; front route-3 |
| Static IR drop | 2% per rail: 0.8% in a partition, 1.2% at the top | bank 0.48% (VDD), 0.74% (VSS); front 0.60%; top 10.96% (VDD, at the banks' supply terminals) and 28.66% (VSS, at a rail without a strap under the banks' halo) | route-4, 6ab615f; front route-3 |
| DRC and LVS | no error beyond a stock block's | bank and front pass both; top passes LVS and DRC (194 of 966 windows), with one router violation left (M6 spacing at `hdr_timestamp[20]`) | route-4, 6ab615f; front route-3 |
| Power on the sustained workload | reported | 403.9 mW for the whole block at the top; bank 88.9 mW (81.0 mW of it the macros'); front 22.5 mW | route-4, 6ab615f; front route-3 |
| Register clock, scan shift | 250 MHz asynchronous, 100 MHz | constrained in the `func` and `shift` modes; every chain of the final netlists shifts through, the top's nine chains with the partitions in them (3,299 to 3,304 flip-flops, and 61 on `clk_reg`) | route-4, 6ab615f |
| Port budgets | headers 330 ps, results 415 ps, register port 1.8 ns | in the SDC from the mean clock arrival; sdc and constrained pass at every level | route-4, 6ab615f; front route-3 |
| SLVT share | at most 32% of cells | top 4.0%, bank 2.4 to 3.9%, front 2.1%, 2.9% over all levels (final) | route-4, 6ab615f |
| Starting utilization | bank 52%, front 54% | bank 52.0%, front 53.9%; final 70.1% and 65.8% | route-4, 6ab615f; front route-3 |
| Plain channels between partitions | at most 12 um | 10.02 um (three channels) | route-4, 6ab615f |
| Routing layers | partitions to M6, top to M7 | as specified at every level | route-4, 6ab615f |
| Header to result without contention | at most 26 cycles | 20 (parsed), 12 (unparsed), 21 for a second header on one bank | bench `test=latency`, 71c9d4b |
| Throughput on the named traffic model | at least 0.99 headers per cycle | 1.0000; close-reverse workload 0.9972 | bench `test=workload`, `test=reverse`, 71c9d4b |
| Coverage | 90% of lines and branches | 100% and 100% at every level | CI, 6ab615f |
| Size | about 117,000 placed cells, 33 macros | 121,987 cells over all levels in the final layouts (own check), 33 macros | route-4, 6ab615f |
| Compare-stage slack for the fast-reroute revision | at least 60 ps | +26.1 ps on the flow's extraction of the routed bank (+71.0 ps at global route) | route-4, 6ab615f |

Closed:

- The specification, the reference and protocol models, the RTL and the bench. At every level lock, design, bench, mutants and coverage pass (100% of lines and branches), and CI runs them on every landing.
- A routed database and GDS of every level, with hand-off views of the partitions and a full sign-off run of each.
- The bank's IR drop (0.48% and 0.74% with M5 straps every 2.7 um), and its clock gates, now copied by region before the tree (run route-4).
- The top's congestion and its result pins' access: the reorder memory moved into the result stage, and the result pins stand on M5 tracks clear of the straps (run route-4).
- Flat timing across the levels and the full-chain scan shift simulation run from the final netlists, and the four-state simulation from the RTL.

Open:

- The top's IR drop: the halo around the banks left the spine's first rail above the lower banks without a strap, and the worst VDD nodes are the banks' own supply terminals. A rebuild with the halo half a row shorter gave the rail its strap but missed setup by 273 ps at global route, with hold buffers on the `res_ready` cone, and was stopped (run route-4).
- Setup and hold at every level by 10 to 65 ps, the partitions' data slew, the bank's clock slew and port skew, and the port skew across levels at the banks (run route-4).
- The top's `rtl` check: bits 9 to 61 of the 24 result-buffer words and of the reorder memory's write data differ from the RTL. Synthesis names each word's flip-flops in a row after it drops the constant bank-field bits 9 and 10, so the names from bit 9 up are shifted by two; `equiv` proves the final netlist against the synthesized one and `gatesim` passes the bench on it. Synthesis must keep the register names.
- The top's `equiv` check: the scan stitching rewires the front's eight scan inputs, which the synthesized top ties and which `[[inserted]]` cannot name.
- The top's ports without a buffer (1,071, most of them the header bus, which goes straight into the front's buffered pins), and the front's five ports without a buffer.
- The compare stage's 60 ps for the fast-reroute revision, and the revision's layout ECO and sign-off configurations.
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

`build/` is meant to be a link to a cache folder. Every stage writes its checkpoint to `build/LEVEL/`, and each OpenROAD session uses eight threads unless `FLOW_THREADS` sets another count.
