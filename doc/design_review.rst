didgeridoo-fpc design review
============================

The plan was reviewed before any design work, by reviewers who had only the requirements and the plan. They worked concrete cases through it cycle by cycle, recomputed its area, track and throughput budgets, and reported only faults that they could show with a failing case. The plan was then fixed, and the specification carries every fix. Each row names the bench run (by its ``test=`` plusarg), the model check or the flow run that shows the fix.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - ``rst_core_n`` falls between two edges. The front sees the reset one edge after the top, so ``hdr_ready`` is still high for two edges and the headers taken then are lost. One result can also leave after the assertion.
     - serious
     - ``hdr_ready`` and ``res_valid`` are gated by the synchronized core reset, which asserts asynchronously, so both fall at once. A header offered on the edge where the reset arrives is not taken.
     - test=reset_core
   * - R2
     - A core reset arrives just after the core side acknowledged a register write. The acknowledge lasts one core cycle and ``clk_reg`` sees it about one time in five, so the write is either lost with a pulse on ``reg_ack`` or done again after the sweep. The four-phase order breaks.
     - serious
     - The core side's request synchronizer, acknowledge flip-flop and read data register are not cleared while a request is outstanding, so every started handshake completes in order. A request that arrives during the reset is served after the sweep.
     - test=reset_core, with the reset at each phase of a read and of a write
   * - R3
     - A 60-byte frame with eight labels has a valid version byte at byte 46, but its addresses and ports lie past byte 59. The key is built from stale bus bytes and a false entry is learned.
     - serious
     - A header is unparsed when any byte that a parsing rule reads lies at or past the smaller of ``hdr_length`` and 128.
     - test=parse, with lengths ending inside each field, and the four-state Icarus run with bytes past the length unknown
   * - R4
     - Without a marker for an unseen direction, the first reverse packet of every labelled flow is compared with an empty stack. The fast-reroute revision reports a path change for every new two-way flow, and the opposite stack reads as "no labels".
     - serious
     - Depth code 15 means the direction has not been seen. A fill writes it for the other direction, the result reports it as such, and the fast-reroute compare skips it.
     - test=bucket and test=vectors, and the fast-reroute revision's bench
   * - R5
     - Unparsed results shared the reorder memory's write port. Parsed header i and unparsed header i+8 ask for it on the same edge, the loser holds dispatch, and at 10% unparsed traffic the block loses about 4.5% of its cycles (0.955 headers per cycle).
     - serious
     - A per-tag unparsed flag is set at dispatch, and the output stage substitutes the constant unparsed word. The write port carries bank results only.
     - test=workload, printing ``FIGURE headers_per_cycle`` of at least 0.99
   * - R6
     - The plan carried an input ``hdr_rsvd`` into the reserved result bits. The header bus has no such field, and the fast-reroute revision sets one of the same bits, so a revision either reports false reroutes or drops the input.
     - serious
     - ``hdr_rsvd`` is removed. The reserved bits are 0 where a bank or the unparsed word creates them, and are carried unchanged to the output.
     - test=vectors (reserved bits 0), and the fast-reroute revision's bench (only bit 58 changes)
   * - R7
     - Six 16.72 um and two 8.36 um macros with four 10 um pin channels need 157 um, in a bank planned 150 um wide, and the die was too narrow for the channels.
     - serious
     - All sizes are derived from the macro row and the starting utilization. After the first synthesis the bank core is 145.04 x 92.88 um with 7 um pin channels, and the die 417.74 um wide.
     - bank floorplan run with the floorplan check script, and the top floorplan run for the channel widths
   * - R8
     - The front's stages fix about 5,100 to 5,850 scan flip-flops. At 54% of 100 x 50 um the remaining 14,000 cells would get 0.044 to 0.058 um² each.
     - serious
     - The front is 100 x 58 um, and its height is derived from the first synthesis.
     - front floorplan run at 54% after the first synthesis
   * - R9
     - With a 120 um notch the front faced the spine over only 10 um. The key (about 380 wires) and all four banks' results had to share the 13 um gap beside bank 1, using about 63% of its vertical tracks.
     - serious
     - The notch is no taller than the upper bank row, so the front's left edge faces the spine. The reorder memory and write arbiter sit at the spine's right end, and only the result word and its handshake use the corridor, which has its own track budget.
     - top global route run with its congestion map, and the pin-side check
   * - R10
     - Dispatch is in order, so one full bank queue stalls every header. With a credit loop of three cycles, depth 2 gives 0.91 and depth 3 gives 0.988 headers per cycle, short of the 0.9917 that 1.19 Gpps needs.
     - serious
     - The credit round trip is four cycles, the queue depth moves within 4 to 6 (see R13), and the bank package rejects any other depth.
     - test=workload at depth 6 (1.0000 headers per cycle), and the depth check seen to fail at 3 and 7
   * - R11
     - A new flow's first packet finds its bucket full and writes nothing, but the last-write register still forwards the merge output. The next packet, two cycles later, matches a way that holds another live flow and overwrites it.
     - minor
     - Only a way that was written is forwarded, so a FULL operation forwards nothing.
     - ``make model`` (bank pipeline model), and test=bucket with a full bucket and two packets of a new flow two cycles apart
   * - R12
     - The latency reserve cannot be spent in a bank. A stage before the compare puts a write on a read slot, and two stages need a second level of forwarding.
     - minor
     - The read-to-write distance is fixed at three edges, and the reserve belongs to the front, the spine and the reorder logic. The key compare of two operations on one bucket is done at issue, outside the loop.
     - bank placement run, timing of the forwarding loop at SS
   * - R13
     - When a flow's reverse packet follows within one to four headers, the queue model gives 0.962 headers per cycle at depth 4, 0.988 at 5 and 0.996 at 6. An operation arriving on the wrong phase also waits a cycle, so the idle latency is 20 or 21.
     - serious
     - The throughput figure is defined on a named traffic model, and the depth is chosen from 4 to 6 by measured throughput first. A bank issues two, or four or more, cycles after its previous issue, so an idle bank issues at once.
     - test=workload and test=reverse at depths 4, 5 and 6 (0.9982 and 0.9772, 1.0000 and 0.9918, 1.0000 and 0.9972), so the depth is 6. test=latency gives 20 to 21 cycles
   * - R14
     - The kit's single-port macro models OR the write data into the old word. A rate word holding window 7 and count 3, rewritten to window 8 and count 1, reads back 0x800f0003. A zero written over an unknown word stays unknown, so the sweep would leave every valid bit unknown, and the models' specify blocks do not compile in Icarus.
     - serious
     - We write our own models of all three macro types from their LEF pins and Liberty.
     - test=window (count restart), test=reset_core (sweep) and the four-state Icarus run
   * - R15
     - The 15-bit window start wraps, so an entry dead for a multiple of the wrap looks fresh and new flows get FULL. One flow at a bank's full rate passes a 16-bit count in any window over about 109 us. A "not equal" window rule restarts counts when the two taps' timestamps arrive slightly out of order.
     - serious
     - The window start is compared in modular arithmetic ("later than" over half its range), the count saturates, and a background scrub clears dead entries before they can wrap.
     - test=window (long idle, saturating flow, timestamps out of order at a window edge), and ``make model`` with the scrub as an operation
   * - R16
     - A limit written while header n waits in a busy bank and header n+1 goes to an idle bank can apply to n+1 and not to n, although the results leave in the order n, n+1.
     - minor
     - The configuration is sampled at dispatch, in header order, and travels with the operation.
     - test=regs, writing a limit during traffic
   * - R17
     - A pseudowire without a control word whose inner destination MAC starts with 4 or 6 is parsed as IP. IPv4 fragments after the first give payload bytes as ports, IPv6 extension headers give a wrong protocol and ports, and the plan did not say whether skipped entries count toward the ten labels.
     - minor
     - The specification states a rule for each, and every stack entry counts toward the ten.
     - test=parse

The reviewers found these parts sound:

- the read and write slots with one level of forwarding, including chains of three operations on one bucket
- the reorder logic, which cannot deadlock with ``res_ready`` held low or all 64 tags in use
- the register handshake during traffic
- the widths of the key, the stack word and the rate word, and the latency sum
- 64 tags against about 15 to 30 headers in flight
- the IR-drop split
- first-order timing of the macro read, compare, merge, hash and spine paths at SS

Later cases
-----------

More cases came up while the specification was written and while its protocol models were built, and were fixed in the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R18
     - The scrub took its time from arriving headers only. On a quiet link it had no running time, so an entry could grow old enough to wrap and return as fresh.
     - serious
     - The top's time register loads each header's timestamp at dispatch and counts core cycles between dispatches while ``hdr_ready`` is high and no header waits at dispatch, and it feeds the scrub.
     - test=window, long-idle case
   * - R19
     - A returning stale flow got MATCH if the scrub had not reached its bucket yet and NEW if it had, so the result depended on scrub timing.
     - minor
     - Stale ways count as misses, and the scrub clears only ways at least 12288 windows old, beyond every idle setting, so it does not change a result (specification, section Scrub).
     - test=bucket, and ``make model`` (bank pipeline model)
   * - R20
     - A core reset during a register access could change the read data before the requester took it, or lose a write that was acknowledged after the reset.
     - serious
     - Read data is held through a core reset until the request falls. A write whose request rose before the core reset ended may be lost and must be repeated, so the loss is defined by the time of the request.
     - test=reset_core
   * - R21
     - In the fast-reroute revision, a new flow that filled a previously used way could be compared with the old occupant's stack and report a path change.
     - serious
     - The bit requires a MATCH of a live way by key (specification, section ECO provision).
     - the fast-reroute revision's bench
   * - R22
     - A flow refills a stale way, and a scrub of the same bucket issues two cycles later. Without forwarding the scrub judges the ways from the read data before the refill and clears the way that was just filled, so the flow's next packet gets NEW in place of MATCH. The bank pipeline model found this with forwarding turned off for scrubs.
     - serious
     - A scrub takes the last-write register like any operation, so it sees the refilled way as young.
     - ``make model`` (bank pipeline model)

Closure findings
----------------

The signed-off layouts of both revisions were read again against the specification before release, with the same aim of showing each fault by a failing case.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The top's constraints hold ``res_data[58]`` to ``res_data[63]`` of every bank at 0, because the base banks tie them low. The revision's top read the same constraints, so the path of bit 58 from each revised bank's pin to the result buffers was timed by neither sign-off nor flat timing, and its wire was never repaired as a live net in the frozen top.
     - serious
     - The base top's flow times and repairs the six reserved nets of each bank as live paths with the bank's result budget (``flow/scripts/constraints_fpc_top.tcl``), while the base's sign-off keeps them held. The revision's top takes its own constraints, a patch in ``eco/frr`` with bit 58 live and bits 59 to 63 held.
     - run route-19, ``fpc_top_frr`` timing and the bit's worst paths at SS and FF
   * - C2
     - The revision's top was judged as the base top's own database with the revised bank's views. Its ``macros`` check failed, because the revised abstract's obstructions end 18 nm short of the base's, and there was no ``[frozen]`` table, because its start would have been the final layout itself.
     - serious
     - A scripted stage (``eco/frr/top.tcl``) takes the base top's final database and swaps the revised abstract into the four bank instances in place, as a database of the revision's own (read from the base's DEF, as first built in route-19, its extraction came out coarser; see run release-1.0), and ``signoff/fpc_top_frr.toml`` freezes ports, pins, pin order, outline, placement and clock tree against the base top, with a goal of no cell added, moved, removed or resized.
     - run route-19, ``fpc_top_frr`` macros, frozen and goals
   * - C3
     - The GDS writer stamped the time into every file, so a GDS written again from an unchanged database got a new hash, and the top's ``levels`` check found no run of the front on it.
     - moderate
     - ``flow/scripts/gds.py`` writes without time stamps and keeps the file when the content of its inputs is unchanged.
     - run route-19, the front's GDS written twice with equal hashes
   * - C4
     - The check of port skew across levels used 30 ps, while sign-off applies 5% of the period (41.65 ps) at one level. Bank 1's clock pin was reached 34 to 51 ps after the other banks', because a small delay buffer drove the bank's 30 fF clock pin with a 100 ps edge, and the tree stage compared the view's tree middle, without the derate, with derated arrivals.
     - moderate
     - One bar, 41.65 ps, in the specification (section Clock trees) and the check. Each partition pin has a strong driver with the delay chain ahead of it, the tree middle is derated as the top times it, and after the routed repair the buffers between tap and pin are moved by threshold voltage to the goal on the extracted wires.
     - ``scripts/check_targets.tcl`` on both revisions, run route-19
   * - C5
     - Flat timing timed ``scan_in[7]`` into the front's scan input at the functional period (-30.2 ps) and reported the top's ports apart from its verdict.
     - minor
     - Flat timing runs once per mode with that mode's constraints, counts every path in its verdict, and runs on both revisions.
     - ``scripts/flat_timing.tcl``, run route-19
   * - C6
     - The revision's scan chains were not simulated, and three mutants survived without a test or a proof: bit 15 of ``issue_stack`` in the bank, the front advancing on ``key_ready`` alone, and ``op_valid`` not cleared by reset in dispatch.
     - moderate
     - The scan shift simulation runs on the revision's final netlists, and each mutant gets a test or a proof that is run.
     - run route-19
   * - C7
     - Flat timing in the ``func`` mode at SS reads the header inputs into the front 20.0 ps short of their budget, where sign-off of the top passes them. ``write_timing_model`` leaves the 5% derates out of the partitions' arcs, so the front's view reads its input paths, with two hold buffers of 280 ps behind each header pin, about 23 ps short, and the flat mean clock arrival stands 8 ps after the top's own. Paths from the top's registers into banks 2 and 3 also miss, by up to 5.2 ps in the base and 14.0 ps in the revision.
     - moderate
     - No clock placement at the top mends it, since the front's outputs keep only +6.9 ps of setup at SS and its header inputs +6.3 ps of hold at FF, and a front whose hold repair took only low-threshold buffers congested the router (run release-1.0). A threshold-swap stage after the routed ECO gives the hold buffers on the front's 63 header-input paths under 60 ps at SS the low threshold (126 buffers, hold at FF kept at 15 ps), and holds the top's paths into the partitions to 75 ps of extra setup margin by swaps (151 cells, hold buffers included), each swap kept only while hold holds at FF and at SS in sessions of one corner. No wire moves.
     - ``scripts/flat_timing.tcl``, run route-20: +4.8 ps in ``func`` at SS at both revisions, every mode and corner passing
   * - C8
     - The revision's top was read from the base top's DEF. Its extraction gave 151,343 resistors where the base's database gives 233,892, with the same total capacitance, so the revision's SPEF, hand-off timing and models differed from the base's (``inside the top`` setup +46.1 against +16.1 ps at SS, clock-to-output of ``res_valid`` 36 ps apart) for the same layout.
     - moderate
     - ``eco/frr/top.tcl`` takes the base top's database and swaps the revised bank's abstract into the four bank instances in place, and the base's abstract leaves the database. Its SPEF and netlist equal the base top's.
     - run release-1.0, ``fpc_top_frr`` sign-off and the revision's hand-off
   * - C9
     - The top's Liberty views give ``clk_core`` a minimum insertion above its maximum in the base at TT and FF (284.8 against 150.2 ps at FF), and at SS both figures hold only the top's tree to a bank's pin (219.0 and 229.5 ps, where the block's registers are reached from 460.7 ps). ``write_timing_model`` picks the earliest and latest sinks with the partitions' own clock-tree paths counted, but writes their arrival without them.
     - moderate
     - A Liberty session per corner writes each clock's earliest and latest latency from OpenSTA's report with the internal latency included, without derates, over the model's figures; the model is otherwise unchanged. The read-back fails where a minimum stands above its maximum.
     - run handoff-1 (``clk_core`` 460.7 to 606.3 ps at SS, 284.8 to 398.2 ps at FF in the base), ``tests/handoff_readback_bad.sh``
   * - C10
     - Under a held ``res_ready``, headers that waited at dispatch through 13,000 quiet windows, followed by one more header, got NEW where the table rules give MATCH. The time register loaded the later header's timestamp at its transfer, so the scrub cleared the waiting headers' entries before they issued.
     - serious
     - The time register holds while ``hdr_ready`` is low or a header waits at dispatch, and a bank's ``now_window`` takes a window only once the operations dispatched to it before that window have issued, so the scrub never passes a waiting header (specification, section Time base; C15 and C18 give the rest of the rule). The interface no longer allows an exception for such headers.
     - test=held_quiet, which fails on the earlier RTL; run route-21
   * - C11
     - The fast-reroute bank's ECO removed and routed again every clock wire, which sign-off's frozen check, comparing the tree's cells, places and sinks, cannot see. The top's ``clk_core`` insertion and the banks' port skew across levels differed between the revisions.
     - moderate
     - The ECO routes only signal nets and the clock leaves that gain a flip-flop. ``scripts/check_clock_wires.tcl`` compares every other clock net's wires with the base bank's.
     - run route-21, ``tests/clock_wires_bad.sh``
   * - C12
     - ``make signoff`` counted only the project's own checks, so a sign-off run that ended SIGNOFF FAIL or wrote no verdict still gave 0 failed and exit 0.
     - moderate
     - A sign-off run counts as passed only with exit 0 and a SIGNOFF PASS line (``scripts/signoff_verdict.sh``).
     - ``tests/signoff_verdict_bad.sh`` in CI
   * - C13
     - ``scan_en`` was held by case analysis in both modes and the flow cut its setup paths, so no mode timed it, although the test lowers it for the capture cycles. The shift mode cut hold from the reset ports because their release is synchronized, while ``scan_mode`` takes the resets straight from their ports there.
     - moderate
     - The shift mode leaves ``scan_en`` free and times it, with the shift and capture paths, at 10 ns at SS and FF. At the top, ``scan_en`` into chain 8 and its clock gate on ``clk_reg`` is timed too (C16). The resets are data inputs in that mode, with the scan ports' budgets and their hold checks, and only the synchronizers' asynchronous pins, which that mode bypasses, go without a removal check, since the test holds both resets high.
     - sign-off ``shift`` timing at every level, run route-21
   * - C14
     - CI built and tested neither fast-reroute configuration, so a change that stopped a revision patch applying, or broke the revision's bench, still passed.
     - moderate
     - CI applies the revision's patches (``make eco-frr-src``) and runs lock, design and bench of ``fpc_bank_frr`` and ``fpc_top_frr``.
     - CI, run route-21
   * - C15
     - After a long stall of ``res_ready`` with a header waiting at dispatch, entries older than 16,384 windows matched again. Five flows stamped at window w, 68 new flows taken 11,000 windows later against a held ``res_ready`` (one waiting at dispatch), and the five flows' second headers 6,000 windows after that got MATCH on the first entries, where the rules give NEW. The time register held for the whole stall, the next dispatch moved ``now_window`` on by 6,000 windows at once, and the scrub never judged those entries between 12,288 and 16,383 windows; their 15-bit starts then read as current.
     - serious
     - The time register never goes back and stays below a limit of 4,032 windows past a sample of itself that is older than a full scrub pass. A header at or past the limit waits at dispatch while each pass of the idle scrub moves the limit on by 4,032 windows, and after eight such passes every valid way of the present scale has been cleared (specification, sections Time base and Scrub; C19 replaced the earlier base and lead).
     - test=held_quiet (its held aging part fails on the RTL before run route-22; its lead part catches a comparator mutant), run route-22
   * - C16
     - The shift mode held the scan enables of chain 8 and of its clock gate on ``clk_reg`` at 1, so the capture cycles' transition of ``scan_en`` reached them with no timing check in any mode.
     - moderate
     - The case analysis is gone, and at global placement those 62 pins move onto a net of their own behind one buffer. Held to the register crossing's 833 ps bound from the scan budget on ``clk_core``, they missed by 2.07 ns at SS (run route-22), since the budget's arrival, counted from the reference register's clock, already stood past the bound's required time. The shift mode now takes both clocks from one tester clock in phase with captures one clock at a time (integration notes, section Test program), so a path between the clocks is timed at the test period without a hold check, and ``scan_en`` has the scan budget on both clocks, which checks its hold into chain 8 at ``clk_reg``.
     - sign-off ``shift`` timing of the top, run route-23
   * - C17
     - The fast-reroute ECO that keeps the clock wires was not run to the end: its detailed route stood at 32 violations in a 6 by 3 um window of the middle column, where 58 new cells had filled the gaps to 91% of the area.
     - moderate
     - Not mended. With two free sites on either side of each new logic cell the first route ends at 10 violations instead of 30, but 10 remain in that band after the second route and after a third in which the two clock nets among their sources are released. Read in run route-24: four of the five M2 shorts at sign-off are already in the patched database, before any route: three XOR2x1 ``frr_difference_*`` cells, whose A and B pins lie on M2, stand under M2 stubs of clock leaves that the ECO holds fixed, and the router, which lists no short between two fixed shapes, never reports them. XOR2x2 has its pins on M1. The slew misses sit on three nets whose repeaters the routed ECO added and whose second route runs 3 to 4 times the span of their pins (``slew_net_21``: 257 um of wire for a 62.7 um span), and ``_17763_/B`` got no repeater (no place off the macros). A trial patch with XOR2x2 and a check for kept clock wires under new cells found no such short before the route; its routed ECO and sign-off were not run.
     - runs route-22 and route-24
   * - C18
     - A bank that stayed busy kept the ``now_window`` that it had before ``now`` jumped or WINDOW_SHIFT changed. After a core reset, a first header stamped at window 18,000 of WINDOW_SHIFT 5 and then 256 flows of one bank, one a cycle, got NEW on their second packets within about 840 cycles. After a write of WINDOW_SHIFT 0 during such traffic, a new flow's second packet got NEW about 840 cycles after the write. The bank's forced scrubs judged the ways it wrote against the old window, 12,288 to 16,383 windows behind, and cleared them.
     - serious
     - A bank's ``now_window`` takes each value of ``now`` once the operations dispatched to it before that value have issued, counted by its queue credits, so it follows ``now`` however busy the bank stays. A write of WINDOW_SHIFT takes effect at dispatch once every bank has issued the operations dispatched before it, and the banks' windows and the limit change scale together (specification, section Time base).
     - test=window (both sequences fail on the RTL of run route-22)
   * - C19
     - At WINDOW_SHIFT 0 the lead of 2,048 windows (65,536 cycles) was shorter than a period of 66,048 cycles with busy banks, so headers stamped with their own cycle outran it. One header every 90 to 110 cycles gave 7 of 1,500 results over 26 cycles (worst about 570), and the random-flows model gave 0.962 headers per cycle. A delay of ``hdr_timestamp`` that grew within the interface's spread, or a lower WINDOW_SHIFT, put a header past the lead without any stall.
     - serious
     - The base and its periods are gone. The limit is a sample of ``now`` taken 66,560 to 82,943 cycles earlier plus 4,032 windows, which moves on every 16,384 cycles and at every pass of the idle scrub, so timestamps that follow the clock within the spread, now narrowed to 1,024 windows, never meet it at any code. Only a long stall can bring a header to the limit (specification, sections Time base and Scrub).
     - test=latency and test=workload at WINDOW_SHIFT 0 (both fail on the RTL of run route-22)
   * - C20
     - At WINDOW_SHIFT 0 and IDLE_WINDOWS 8191, 40 flows stamped 1,000 windows before their transfer, a stall of ``res_ready`` that left a header waiting for the limit about 64,000 cycles after the drain, and the flows' return from the other endpoint about 7,840 windows after their first packets (their own timestamps) gave NEW with ``window_restart`` and ``dir_learned`` where the table rules give MATCH. At the end of a pass the limit rose two cycles after the samples took ``now``, while the hold of the waiting header, decided against the old limit, still stood. ``now`` moved to the new limit, about 4,032 windows past the header that it released, every bank's window followed, and the scrub cleared entries that the returning flows found live.
     - serious
     - A hold counts only in a cycle whose limit equals the one it was decided against, so ``now`` moves to a limit only while a header is held by that limit, at every rise of the limit (a pass end or a new sample). The dispatch gate is unchanged (specification, section Time base).
     - test=pass_release: the sequence above fails on the RTL before the mend, and a second one, with a stall of 170,000 cycles that makes a header wait for the limit under the mended time base of C21, fails on that RTL without this mend
   * - C21
     - At WINDOW_SHIFT 0, a stall of ``res_ready`` of 33,000 cycles (about 1,030 windows) with a header waiting at dispatch, after headers stamped 1,000 windows before their transfer, and then one header every 90 to 110 cycles stamped with its own cycle: about 64,000 cycles after the drain one header waited at dispatch and took 560 to 574 cycles. A stall of 64,000 cycles with every header stamped with its own cycle did the same. ``now`` held through the stall while the samples went on, so a sample taken late in it went under the limit when the timestamps had moved on by the stall as well.
     - serious
     - While a header waits at dispatch, ``now`` counts on until it lies 2,048 windows past that header's timestamp, so a stall shorter than 2,464 windows at code 0 (5,055 at code 12) leaves no header waiting for the limit, and the scrub still never judges against a time more than 3,073 windows past an operation that its bank has to issue. After a longer stall the time base catches up within a few passes: a pass now counts the idle scrubs of every bank across short idle runs and gives the samples the value of ``now`` at its start, and a second register, ``clock``, which never stops, lets ``now`` catch up in the limit's steps once no header is at dispatch (specification, sections Time base and Scrub).
     - test=stall_gap: both sequences fail on the RTL before the mend, and stalls of 100,000 and 130,000 cycles and one of 192,000 cycles followed by a quiet link leave no lone header over 26 cycles; ``scripts/pass_check_sim.sh`` checks every pass's scrub visits in RTL simulation (fails on short passes, ``tests/pass_check_bad.sh``)
   * - C22
     - The top laid out for C20 and C21 ended its routed ECO and threshold swaps at -41.3 ps of setup at SS, on the path from a bank's ``op_credit`` pin, which arrives 465 ps after the bank's clock pin, through the dispatch decision into the clock-gate enables of the key skid's entries. A credit that came home was spent in the cycle in which it arrived.
     - moderate
     - A returned credit is spent from the next cycle, a round trip of five cycles, within what a queue of six covers (random flows 1.0000, close reverse 0.9948), and ``clock`` takes a dispatched timestamp a cycle later, so the decision drives no more loads than before C21 (specification, sections Top pipeline and Throughput).
     - run route-25, bench test=workload and test=reverse
   * - C23
     - At WINDOW_SHIFT 0, after 200 headers every 90 to 110 cycles, a stall of ``res_ready`` of 130,000 cycles with a header waiting at dispatch, and then one header every 10 to 14 cycles stamped with its own cycle, the header transferred about 64,560 cycles after the drain waited at dispatch for the limit and took 654 to 658 cycles. The samples taken while ``now`` stood in the stall went under the limit until 82,943 cycles after it, and a pass counted scrubs only from the ninth cycle in a row with all four banks empty, which such headers never leave.
     - serious
     - Each bank counts its own scrubs. The top follows the bank's issue slots a cycle late from its sweep flag, spine register, queue credits and credit pulses, counts every idle scrub whose write-back was not cancelled and whose window copy was updated twice since the pass began, and ends the pass when the last of the four banks reaches 316. Idle slots between operations count at any spacing; a bank that takes an operation in each of its slots still scrubs only when forced (specification, section Time base).
     - test=stall_gap: the sequence above and one with a header every three cycles, each in the next bank, fail on the RTL before the mend (657 and 665 cycles); ``scripts/pass_check_sim.sh`` passes on the mended RTL; run route-27, the top laid out again and signed off
