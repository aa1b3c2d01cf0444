didgeridoo-fpc specification
============================

The didgeridoo-fpc block classifies the packets of one 400GbE link, with both directions merged, at one header per cycle of a 1.20 GHz core clock in ASAP7. For every header it walks the MPLS label stack, finds the inner IPv4 or IPv6 endpoints and orders them into a 296-bit key that is the same for both directions of a flow. A CRC of the key selects one of four banks and a bucket in it. Each bank holds 256 two-way buckets of flow state in eight SRAM macros, and its read-modify-write pipeline matches the flow or fills a free way, learns the label stack of the arriving direction and counts packets per rate window against a limit for the traffic class. Each header gets a 64-bit result with the verdict and the other direction's stack, and the results leave in header order through a reorder memory.

Levels and partitions
---------------------

.. list-table::
   :header-rows: 1
   :widths: 16 12 26 14 32

   * - Level
     - Module
     - Instances
     - Cells (estimate)
     - Sign-off configuration
   * - top
     - ``fpc_top``
     - 1
     - 9,500 own
     - ``signoff/fpc_top.toml``
   * - front partition
     - ``fpc_front``
     - ``u_front``
     - 19,500
     - ``signoff/fpc_front.toml``
   * - bank partition
     - ``fpc_bank``
     - ``u_bank0`` to ``u_bank3``
     - 22,000 each
     - ``signoff/fpc_bank.toml``

The front and the bank are hardened once each and placed at the top as macros, the bank four times. All levels together hold about 117,000 placed cells by estimate, 51,000 of them unique, and 33 SRAM macros. At queue depth 6 the bank synthesizes to 12,555 cells, about half its estimate, because its read registers keep per-piece key comparison flags in place of the raw stored key, which the estimate assumed. We add no logic to reach the estimate. The fast-reroute revision adds ``signoff/fpc_bank_frr.toml`` and ``signoff/fpc_top_frr.toml`` with the same limits.

The front parses headers into keys and hands them to the top on a valid/ready key bus. The top hashes each key, dispatches it in order to its bank with a reorder tag, collects the bank results and puts them back in order. It also owns the register port and the time base. Every partition runs on ``clk_core`` alone.

The one sizing parameter is ``BANK_QUEUE_DEPTH`` in ``fpc_bank_pkg``. It is 6, chosen from the accepted range of 4 to 6 as the section Throughput gives. It is set only by its default in the package, and elaboration fails for a value outside the range.

Ports of the top
----------------

The ports are specified in the didgeridoo-fpc interface, section Ports, and the table below is taken from it.

.. include:: interface.rst
   :start-after: .. port table begins
   :end-before: .. port table ends

.. list-table::
   :header-rows: 1
   :widths: 18 40 12 15 15

   * - Interface
     - Edge
     - Clock
     - Input delay
     - Output delay
   * - Header
     - notch inner edges, data on the lower edge and control on the vertical edge near the corner
     - ``clk_core``
     - 330 ps
     - 330 ps
   * - Result
     - bottom, below the result stage
     - ``clk_core``
     - 415 ps
     - 415 ps
   * - Register
     - left
     - ``clk_reg``
     - 1.8 ns
     - 1.8 ns
   * - Clocks, resets, test
     - left
     -
     -
     -

The delays count from the mean clock arrival at the port registers. Inputs go first into flip-flops, and outputs leave from flip-flops. The only gates behind a port flip-flop are the reset gates of ``hdr_ready`` and ``res_valid``.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 16 30 40

   * - Clock
     - Port
     - Period
     - Drives
   * - ``clk_core``
     - ``clk_core``
     - 833 ps (1.20 GHz)
     - the partitions and the top, except the register port's front end
   * - ``clk_reg``
     - ``clk_reg``
     - 4 ns (250 MHz), asynchronous
     - the register port's flip-flops and synchronizers
   * - shift
     - both clock ports
     - 10 ns (100 MHz)
     - scan shift and capture

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Mode
     - Case analysis
     - Clocks
   * - ``func``
     - ``scan_en`` = 0, ``scan_mode`` = 0
     - ``clk_core`` at 833 ps, ``clk_reg`` at 4 ns
   * - ``shift``
     - ``scan_mode`` = 1, ``scan_en`` free
     - both ports at 10 ns

Setup is closed at SS (0.63 V, 100 C) and hold at SS and FF (0.77 V, 0 C). The setup uncertainty is 25 ps and the hold uncertainty 8 ps in both modes. Cells and nets get 5% OCV and the SRAM macros 10%, because their only view is typical (0.7 V, 25 C). Figures that rest on the SRAM timing are estimates.

The only crossing is the register port. Its request and the acknowledge coming back each pass a two-stage synchronizer, and address, write data and read data are held stable by the handshake and cross as qualified data. These paths are bounded by a maximum delay of one core period (0.833 ns) without clock latency and carry no hold check.

Each reset port is asserted asynchronously and released through a two-stage synchronizer in its own domain. Every other flip-flop has a synchronous reset or none, because the ASAP7 scan flip-flops have no asynchronous reset. The top registers the synchronized core reset once more before it reaches each partition, so the partitions see ``rst_core_n`` as a synchronous input. ``hdr_ready`` and ``res_valid`` are each gated by the synchronized core reset, which asserts asynchronously. With ``scan_mode`` = 1 both resets come straight from their ports.

The following table is taken from the didgeridoo-fpc interface, section Resets.

.. include:: interface.rst
   :start-after: .. reset table begins
   :end-before: .. reset table ends

Header parsing
--------------

These rules decide which headers are parsed and the key of each, and are the reference for verification. Offsets are byte indices into ``hdr_data`` and fields of two or more bytes are big-endian. A byte is valid when its index is below the smaller of ``hdr_length`` and 128. A header is unparsed when a rule reads a byte that is not valid, or when a rule says so.

1. Ethernet. Bytes 0 to 11 hold the MAC addresses and are not used. The EtherType is at bytes 12 and 13.
2. VLAN tags. An EtherType of 0x88A8 or 0x8100 at bytes 12 and 13 begins a 4-byte outer tag, and the next EtherType is at bytes 16 and 17. If that one is 0x8100, it begins a 4-byte inner tag, and the next EtherType is at bytes 20 and 21. No further tag is taken, so a third tag falls under rule 3 and is unparsed.
3. The EtherType after the tags selects the payload. 0x8847 and 0x8848 select MPLS, 0x0800 IPv4 without labels and 0x86DD IPv6 without labels. Any other value is unparsed. Without labels the EtherType alone selects the IP version, and the version nibble is not checked.
4. MPLS. The stack holds up to ten entries of 4 bytes (label in bits 31:12, TC in 11:9, S in bit 8, TTL in 7:0). Every entry counts toward the ten, and if none of the first ten has S = 1 the header is unparsed. An entry with a reserved label (0 to 15) is skipped. An entropy label indicator (label 7) also skips the entry after it, which is the entropy label whatever its value, and an indicator in the bottom entry makes the header unparsed. Every other entry is kept. The depth is the number of kept entries (0 to 10), label0 is the first kept label and label1 the second, each 0 when absent. The traffic class is the TC of the first entry, skipped or not. Without labels the depth, both labels and the traffic class are 0.
5. IP version. Let L be the offset of the byte after the bottom stack entry, or after the EtherType when there are no labels. After a stack, the high nibble of byte L selects IPv4 (4) or IPv6 (6), and any other value, such as 0 for a pseudowire control word, is unparsed.
6. Length. An IPv4 header (IHL in the low nibble of byte L, total length in bytes L+2 and L+3) is parsed only when IHL is at least 5, the total length is at least 4 x IHL, and either L + total length equals ``hdr_length`` or ``hdr_length`` is 60 and L + total length is below 60 (a padded minimum frame). The first two conditions apply to a padded frame as well. An IPv6 header (payload length in bytes L+4 and L+5) is parsed only when L + 40 + payload length equals ``hdr_length``, or ``hdr_length`` is 60 and L + 40 + payload length is below 60. This rule rejects a pseudowire without a control word whose inner frame happens to start with 4 or 6.
7. IPv4 fields. The protocol is byte L+9, the source address bytes L+12 to L+15 and the destination address bytes L+16 to L+19. Each address is mapped to 128 bits as ``::ffff:a.b.c.d``, that is {80'h0, 16'hffff, address}. The fragment offset is the low 13 bits of bytes L+6 and L+7. The source port at L+4 x IHL and the destination port at L+4 x IHL+2 are read only when the protocol is 6, 17 or 132 and the fragment offset is 0. Otherwise both ports are 0 and those bytes are not read, so a fragment after the first gets ports 0.
8. IPv6 fields. The protocol is the next header byte at L+6, the source address bytes L+8 to L+23 and the destination address bytes L+24 to L+39. The ports at L+40 and L+42 are read only when the next header is 6, 17 or 132, and are 0 otherwise. Extension headers are not walked, and their next header value stands as the protocol.
9. Normalization. Each endpoint is {address[127:0], port[15:0]}, compared as a 144-bit unsigned number. The lower endpoint is the smaller one, and the source when both are equal. The key is {lower address, upper address, lower port, upper port, protocol}.

L is at most 14 + 8 + 40 = 62. The last byte that any rule reads is byte 125 (IPv4 ports behind a 60-byte header at L = 62), so the 128 bytes always cover a header that can be parsed.

Key
---

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 295:168
     - lower endpoint address
   * - 167:40
     - upper endpoint address
   * - 39:24
     - lower endpoint port
   * - 23:8
     - upper endpoint port
   * - 7:0
     - protocol

A label stack is 44 bits wide, with the depth code in 43:40, label0 in 39:20 and label1 in 19:0. Depth code 15 means that the direction has not been seen (``STACK_UNSEEN``, labels 0).

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 40 22 14 12 12

   * - Use
     - Macro
     - Size
     - Per bank
     - Total
   * - lower endpoint address, per way
     - ``fakeram_256x128``
     - 256 x 128
     - 2
     - 8
   * - upper endpoint address, per way
     - ``fakeram_256x128``
     - 256 x 128
     - 2
     - 8
   * - ports, protocol and both stacks, per way
     - ``fakeram_256x128``
     - 256 x 128
     - 2
     - 8
   * - rate window, per way
     - ``fakeram7_256x32``
     - 256 x 32
     - 2
     - 8
   * - reorder memory
     - ``fakeregfile_64x64``
     - 64 x 64, one read and one write port
     -
     - 1

All eight macros of a bank share one address, the bucket. Each macro sits behind an ``fpc_sram_*`` wrapper. We simulate with our own models of the three macro types, written from their LEF pins and Liberty, because the kit's models of the single-port macros OR the write data into the old word, their specify blocks do not compile in Icarus, and the register file's model has the wrong ports.

The words of way w at address b are laid out as follows.

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - Macro
     - Bits
     - Contents
   * - address low, way w
     - 127:0
     - key 295:168
   * - address high, way w
     - 127:0
     - key 167:40
   * - stack, way w
     - 127:88
     - key 39:0 (ports and protocol)
   * -
     - 87:44
     - direction 0 stack
   * -
     - 43:0
     - direction 1 stack
   * - rate, way w
     - 31
     - valid
   * -
     - 30:16
     - window start
   * -
     - 15:0
     - packet count in the window

The reorder memory holds one result word per tag, at the tag's address.

Table rules
-----------

An operation carries its key, direction, arriving stack, traffic class, window W, idle setting I and limit. For each way, with ``start`` the stored window start:

- ``diff`` = (W - ``start``) mod 2^15.
- ``later`` holds when ``diff`` is between 1 and 16383.
- ``age`` = ``diff`` when ``diff`` is below 16384, and 0 otherwise, so a window that steps back gives age 0.
- A way is live when it is valid and its age is at most I. A valid way that is not live is stale.
- ``keyeq`` holds when the stored key (address low, address high and stack bits 127:88) equals the operation's key.
- A way matches when it is live and ``keyeq`` holds.

The first of these that applies selects the outcome:

1. A way matches. The result is MATCH on that way, and on way 0 if both match. Both can match for any I after a returning stale flow has been refilled into way 0 while its old entry stays in way 1, when a later packet of the flow is stamped at least one window earlier than the packet that refilled it, or when IDLE_WINDOWS has since been raised past the old entry's age.
2. A way is not live (invalid or stale). The result is NEW in the first such way, way 0 before way 1. A returning stale flow is therefore a new entry.
3. Otherwise the result is FULL, and nothing is written or forwarded.

The contents of a way that is not valid are unknown after power-up and no decision uses them.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Verdict
     - Writes
     - Count after the packet
   * - NEW
     - key, own direction stack = arriving stack, other direction stack = ``STACK_UNSEEN``, rate = {1, W, 1}
     - 1
   * - MATCH
     - own direction stack = arriving stack, always. Key and other direction stack unchanged. Rate = {1, W, 1} when ``later``, else {1, ``start``, count + 1 saturating at 0xFFFF}
     - the new count
   * - FULL
     - nothing
     - none

The result fields follow from these writes as the Result word section gives them.

Scrub
~~~~~

The scrub is an operation without a result and without a result credit. It visits buckets 0 to 255 in turn, and in each visited bucket it writes rate = 0 into every valid way whose age against ``now_window``, sampled at its issue, is at least 12288 windows. Other ways are not written. A later sample of ``now_window`` would give the same results. A scrub issued two cycles after an operation on its bucket takes the operation's written ways from the last-write register, as an operation does. Without that it would judge the ways from stale read data and clear a way that the operation has just refilled. It takes an issue slot under the same rules as an operation. It runs in a legal slot while the queue is empty, and it is forced into the next legal slot when 256 cycles have passed since the last scrub, so every bucket is visited at least once in 65,536 cycles.

At one window scale the scrub does not change a result, and it clears every valid way before the way is 16,384 windows old against an operation that reads it. Both rest on the time base (section Time base).

It changes no result. A way that it clears is at least 12,288 windows old against the bank's ``now_window``. An operation whose window lags that ``now_window`` by at most 4,096 windows sees the way at least 8,192 windows old, beyond every IDLE_WINDOWS setting (at most 8,191), so the way is already stale for it. A bank takes the window of a value of ``now`` only once every operation that was dispatched to it before ``now`` had that value has issued. That value is no later than the timestamp of a header dispatched before it plus the cycles since then, and when ``now`` catches up with ``clock`` the only headers still in the block are those taken in the last few cycles. It lies at most 2,048 windows past the timestamp of a header that waits at dispatch, or below it when the header waits for the limit. Every operation that the bank issues afterwards belongs to a header transferred after those, so by the interface its window lags the bank's by at most 2,048 windows, the spread of the timestamps' delay of 1,024 windows and one window of rounding, 3,073 windows in all.

It is complete. Take a way with start s and an operation with window W that reads it at cycle t. The bank's scrub visited the bucket in the 65,536 cycles before t, and a busy bank takes a new window within a few dozen cycles of the value of ``now`` that it stands for, because its operations issue within that time (section Bank pipeline). The sample under the limit at t was therefore taken before the value of ``now`` that the last visit judged against, and ``now``, so W too, lies less than 4,032 windows past it (section Time base). If the way survived that visit, it was less than 12,288 windows old there, so W - s is below 12,288 + 4,033 and the way is less than 16,384 windows old for the operation. After a pass, every bucket has been visited against the pass's base or later, so the samples that take the base give the same bound. Eight passes that end with ``now`` held at the limit move ``now`` in seven steps of 4,032 windows. Each of them starts when ``now`` reaches the limit, so its base is that limit, and it visits every bucket at one of the windows 0, 4,032, ..., 28,224 past the first. Every way of the present scale starts at most at the first window and was less than 16,384 windows old, so one of the first five passes found it 12,288 to 16,383 windows old and cleared it, whatever its start. The scrub only keeps the 15-bit window start from wrapping.

Reset sweep
~~~~~~~~~~~

After the core reset is released, each bank writes rate = 0 into both ways at addresses 0 to 255, one address per cycle and without reads, and then raises ``sweep_done``. The top dispatches nothing and holds ``hdr_ready`` low until all four banks are done.

Bank pipeline
-------------

The macros are single-ported, so a bank alternates read and write slots and takes one operation every two cycles. Four banks give twice the header rate. An operation A issued at edge t moves as follows, and B and C show the next two operations of the bank at the shortest distance.

.. list-table::
   :header-rows: 1
   :widths: 10 36 30 24

   * - Edge
     - A, issued at t
     - B, issued at t+2
     - C, issued at t+4
   * - t
     - issue register loads A
     -
     -
   * - t+1
     - macros read A's bucket (read slot)
     -
     -
   * - t+2
     - read registers capture both ways
     - issue register loads B
     -
   * - t+3
     - compare registers capture, per way, ``keyeq``, valid, live, ``later``, the new rate word and over-limit
     - macros read (read slot)
     -
   * - t+4
     - merge selects, macros write (write slot), last-write and result registers load
     - read registers
     - issue register loads C
   * - t+5
     -
     - compare stage takes A's written way from the last-write register
     - macros read, after A's write
   * - t+6
     -
     - merge, write slot
     - read registers

The read-to-write distance is fixed at three edges. A bank issues two cycles after its previous issue, or four or more, never one or three. Two issues then never differ by three cycles, so no read falls on a write slot, and only the operation issued two cycles earlier can still be writing, so one level of forwarding is enough. An idle bank issues at once, and the latency does not depend on the arrival phase.

When B's bucket equals A's and A wrote a way, B's compare stage uses that way from the last-write register in place of the macro data. This holds when B is a scrub too. A FULL operation writes and forwards nothing. A scrub forwards the ways it cleared as invalid. B's key is compared with A's at issue, while both are in registers, so a forwarded way has ``keyeq`` = (B's key equals A's key) when A wrote it with A's key. This keeps the 296-bit compare out of the loop from the last-write register through the forwarding multiplexer and the compare stage into the merge, which spans two cycles and is the bank's critical loop. All arithmetic (window expiry, count increment, limit compare) is done per way in the compare stage, and the merge only selects. The count's saturation and limit flags are registered beside ``keep`` and joined with it after the compare register, because the window range tests that decide ``keep`` already fill the compare cycle.

An operation enters the bank queue (``BANK_QUEUE_DEPTH`` entries) one cycle after the spine register and issues from its head. The bank issues only with a result credit in hand, so its pipeline never stalls once an operation has issued. The slot rules, forwarding and scrub are checked cycle by cycle in the bank pipeline model, and the credits, tags and results between top and banks in the message model. Both run with ``make model``.

Top pipeline
------------

The top's two-entry key skid (with ``key_ready`` from a flip-flop) feeds the hash register. The hash is a CRC-32 of the key with polynomial 0x04C11DB7, initial value 0, no reflection and no final inversion, fed from key bit 295 down to bit 0 (for each bit, the feedback is crc[31] XOR the key bit, crc shifts left by one, and the polynomial is XORed in when the feedback is 1). The bank is crc[1:0] and the bucket crc[9:2].

Dispatch takes headers strictly in order. The head goes when fewer than 64 tags are in flight and it is either unparsed or its bank has a queue credit. It takes the next tag from a 6-bit counter. An unparsed header sets that tag's unparsed flag and sends nothing to a bank. Dispatch also samples the limit of the header's class, the idle setting and the header's window W = (``hdr_timestamp`` >> (code + 5))[14:0], and these travel with the operation.

Each bank starts with ``BANK_QUEUE_DEPTH`` queue credits at dispatch. The dispatch register loads at edge t and the spine register at t+1, the queue entry is written at t+2, and the earliest issue at t+3 raises the bank's ``op_credit`` flip-flop. That flip-flop drives the dispatch counter directly, without a spine register, and the dispatch spends the credit again from t+5 on, a round trip of five cycles. The pulse reaches the top about 470 ps after the bank's clock at SS, which leaves no room to spend it in the cycle in which it arrives (run route-25).

One spine register per bank sits beside it. Each bank result is written into a six-entry result buffer for its bank, beside the write arbiter, and the bank field (bits 10:9) is inserted there. The bank holds six result credits, spends one at each issue of a header's operation and gets one back on each ``res_credit`` pulse, which a top flip-flop sends when the buffer frees an entry. The write arbiter picks one buffer head per cycle by round robin and writes it into the reorder memory at its tag's address, setting the tag's done flag. Every tag owns its slot from dispatch to output, so a write always has room.

The output stage follows the tags in order. When the head tag is done or unparsed it reads the word, substitutes the constant unparsed word when the flag is set, and loads the output register beside the bottom edge. It sustains one result per cycle while ``res_ready`` is high. A tag is free again once its word has left the reorder memory for the output stage, because the output stage holds the word itself. A transfer updates the result counters.

Latency
-------

The header transfer edge E0 loads the front's input register. With no contention, the result of a parsed header is transferred 20 cycles later, as the table below gives.

.. list-table::
   :header-rows: 1
   :widths: 44 12 10 34

   * - Stage
     - Level
     - Cycles
     - Last edge
   * - Ethernet, VLAN and label walk
     - front
     - 2
     - E0+2
   * - Inner header
     - front
     - 2
     - E0+4
   * - Normalize and build the key
     - front
     - 2
     - E0+6
   * - Key skid and hash
     - top
     - 1
     - E0+7
   * - Dispatch
     - top
     - 1
     - E0+8
   * - Spine out
     - top
     - 1
     - E0+9
   * - Queue, issue, read, read register, compare, merge and write
     - bank
     - 6
     - E0+15
   * - Spine back into the result buffer
     - top
     - 1
     - E0+16
   * - Write arbiter and reorder memory write
     - top
     - 1
     - E0+17
   * - Reorder memory read
     - top
     - 1
     - E0+18
   * - Output register
     - top
     - 1
     - E0+19
   * - Result transfer
     - top
     - 1
     - E0+20
   * - Total
     -
     - 20
     -

An unparsed header sets its tag's flag at dispatch and never visits a bank, so alone it takes 12 cycles from its transfer to the transfer of its result.

The time base (section Time base) adds cycles at dispatch in three cases without contention:

- A header that reaches dispatch straight from the front is dispatched in its first cycle there only when its timestamp lies in the block of 4,096 cycles of ``now`` or the next one. Any other header waits one cycle for the exact test, which makes 21 cycles for a parsed header and 13 for an unparsed one. With timestamps that follow the clock, this is a header stamped more than about 4,096 cycles before ``now``, which a delay that has grown since the last header gives.
- After a dispatch that clears the table, the next header waits until the fifth cycle after it, up to four cycles more.
- After a write of WINDOW_SHIFT, dispatch waits until every bank has issued the operations dispatched before the write, and then three cycles, so up to three cycles more with the banks empty.

A header that has waited is tested exactly, so the cases do not add up, and a header without contention takes at most 24 cycles, or 16 when it is unparsed. A header at or past the limit of the time base waits for passes of the scrub, which only a long stall can bring (section Time base).

The bench counts from the header transfer edge to the result transfer edge, as the table does, and reports the largest latency among its probes as ``idle_latency_cycles``. Besides isolated headers, its probes include a second header sent to the first one's bank one to eight cycles later. A second header whose earliest issue falls one or three cycles after the first one's issue waits a cycle for a legal slot (section Bank pipeline). The run gives 20 to 21 cycles, so the figure is measured 21 (bench test=latency).

The bound is 26 cycles, which leaves six in reserve for stages that closure may need in the front, the spine or the reorder logic. The bank cannot take any, because its stages are fixed by the read and write slots.

Result word
-----------

The following tables are taken from the didgeridoo-fpc interface, section Result word.

.. include:: interface.rst
   :start-after: .. result word begins
   :end-before: .. result word ends

Registers
---------

The map is taken from the didgeridoo-fpc interface, section Registers, and the handshake is given in its section Register port.

.. include:: interface.rst
   :start-after: .. register map begins
   :end-before: .. register map ends

Time base
---------

``hdr_timestamp`` counts core cycles, because the MAC stamps frames with the core clock. The top's time register ``now`` (32 bits) follows the timestamps and never goes back. When a header is dispatched, ``now`` moves up to the header's timestamp if that is later. Between dispatches it counts one per core cycle, except that it stops while a header that waits at dispatch lies 2,048 windows behind it, so a stall of ``res_ready`` of any length cannot age the entries that waiting headers still refer to (section Scrub). A second register, ``clock``, counts every cycle and moves up to each dispatched timestamp, so it holds what ``now`` would hold had it never stopped. Once no header has been at dispatch or in the key skid for eight cycles, every header still in the front was taken within the front's latency, and ``now`` catches up with ``clock`` as far as the limit below allows.

``now`` stays below a limit, and a header whose timestamp lies at or past the limit waits at dispatch. The limit is a sample of ``now`` plus 4,032 windows. The top samples ``now`` every 16,384 cycles, and 1,024 cycles after each sampling the limit takes the sample from four samplings earlier, so between the events below that load every sample the sample under the limit is 66,560 to 82,943 cycles old. That is longer than the 65,536 cycles in which a busy bank's scrub visits every bucket, so ``now`` moves by less than 4,032 windows between two visits to a bucket (section Scrub).

A pass proves every bucket visited sooner, whenever the banks have idle slots between their operations. The top follows each bank's issue slots a cycle late from what it sees of the bank: its sweep flag, its spine register, its queue credits and its credit pulses, which show every issue of an operation a cycle after it. In a cycle in which a bank has no operation queued or arriving, and issued none one or three cycles earlier, the bank issues an idle scrub (section Bank pipeline), and the top marks it. A scrub that a bank forces while operations wait is not marked; it never closes the slot of a marked cycle, because the bank is busy in the cycle after it, and idle three cycles after it only when an operation issued in the cycle before, which closes that slot. A marked scrub counts when the bank's copy of ``now_window`` has been updated twice since the pass began, so that it judged against the value that ``now`` had then or a later one, and once the credit pulses show that no operation issued three cycles after it, which would have cancelled its write-back. Each bank counts its own scrubs, and the pass ends in the cycle in which the last of the four reaches 316. Every scrub that a bank writes back visits the next bucket, so every bucket of every bank has then been visited against the pass's base or later, with room for the write-backs still under way. Every sample then takes that value, the pass's base. A pass starts again when it ends, when ``now`` reaches the limit, at a dispatch that clears the table and at a change of the window scale, which both load every sample with ``now``, and after 65,535 cycles, which keeps its base at or above the sample under the limit. With the banks idle a pass takes 640 cycles. Headers leave a bank fewer idle slots: one every three cycles, each in the next bank, leaves each bank five in twelve cycles, so a pass takes about 760. A bank that takes an operation in each of its slots, one every second cycle, has no idle slot, and a pass ends only after such a run.

With timestamps that follow the clock, a header's timestamp lies at most 82,943 cycles and the interface's spread of 1,024 windows past the sample under the limit, which is less than 4,032 windows at every code, so such a header never waits for the limit. The margin is smallest at code 0, where the 82,943 cycles are 2,592 windows. ``now`` falls behind the timestamps only while it stops for a waiting header, which can happen as early as 1,024 windows into a stall, when that header's delay is the longest that the spread allows. A header can therefore meet the limit only after a stall in which a header waited at dispatch for more than 5,056 windows less 82,944 cycles (2,464 windows at code 0, 3,760 at code 1, 5,055 at code 12), and only until the time base has caught up. That takes two passes once the stall has drained, or at most eight if a header waits for the limit meanwhile, about 5,200 cycles with the banks idle and 6,100 with a header every three cycles over the banks in turn. Only headers that fill every slot of one bank, an operation every second cycle, keep its passes from ending; a header that then meets the limit, up to 82,944 cycles after the stall, stops that run at dispatch and waits about 650 cycles for the pass that the idle banks complete.

A header at or past the limit waits, and ``now`` moves to the limit. Each pass that ends with the header waiting then moves the limit on by 4,032 windows, and ``now`` follows once the new limit stands. A hold decided against the limit before it rose never moves ``now``, since the new limit may release the header. With no header waiting, ``now`` catches up with ``clock`` in the same steps. After eight passes that end with ``now`` held at the limit, by a header or by ``clock``, every way of the present scale that was valid when they began has been cleared (section Scrub), and the next header is dispatched whatever its timestamp; ``now`` and every sample then take its timestamp. Such a header waits about 5,200 cycles at most. The table is clear after a core reset too, so the first header after it is dispatched whatever its timestamp. Timestamps are compared modulo 2^32 cycles, so one that lies 2^31 cycles (1.79 s) or more past the sample under the limit is read as behind it, and fits.

The top registers ``now_window`` = (``now`` >> (code + 5))[14:0] once for each bank and sends it to that bank for the scrub. A bank's copy takes the window of a value of ``now`` once the operations dispatched to it before that value have issued, counted by the bank's queue credits as they come home, and then the next value in turn. Its scrub therefore never judges against a time that passes the timestamps of the operations that it still has to issue by more than 3,073 windows (section Scrub). An idle bank's copy is two cycles behind ``now``, and a busy bank's copy follows within a few dozen cycles.

A write of WINDOW_SHIFT takes effect at dispatch once every bank has issued the operations dispatched before it. Dispatch waits until then, and every bank's copy of ``now_window`` and the limit change to the new scale together, so no scrub judges the ways of one scale against a window of the other.

WINDOW_SHIFT takes codes 0 to 12, and a write of 13, 14 or 15 stores 12. The window index of code 12 is timestamp bits 31:17, so the index never runs past bit 31 of the timestamp and wraps together with the 15-bit window start.

Throughput
----------

The throughput figure is measured on the random-flows traffic model:

- There are at least 1,000 flows, and each header's flow and direction are drawn at random with equal weight.
- About one header in ten is unparsed.
- ``hdr_valid`` is high on every cycle, ``hdr_timestamp`` rises by one per cycle and ``res_ready`` is always high.
- The registers hold their reset values after one core reset.

The figure is headers transferred per cycle once the pipeline is full, over a run whose length the bench chooses, and must be at least 0.99 (the link's 1.19 Gpps at 1.20 GHz). The close-reverse model is the same, except that every header drawn at random is followed, one to four headers later, by a reply of its flow in the other direction. Its figure is recorded and has no bound.

``BANK_QUEUE_DEPTH`` is chosen from 4 to 6 by the measured throughput on both models first and the bank's cell count second. The bench gave these figures, and the run record Bank queue depth keeps the runs.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Depth
     - Random flows (test=workload)
     - Close reverse (test=reverse)
     - Bank cells after synthesis
   * - 4
     - 0.9982
     - 0.9772
     - 10,318
   * - 5
     - 1.0000
     - 0.9918
     - not synthesized
   * - 6
     - 1.0000
     - 0.9972
     - 12,555

The table was measured with a round trip of four cycles for a queue credit. With the five of section Top pipeline, depth 6 gives 1.0000 and 0.9948 (run route-25). Depth 4 misses 0.99 on the close-reverse workload. Depths 5 and 6 both meet 0.99 on both workloads, so the cell count decides, and depth 6 is the nearer of the two to the bank's estimate. It also gives the higher close-reverse figure.

Scan
----

Each partition has eight scan chains on ``clk_core`` with scan ports in its RTL. At the top, core chain k runs from ``scan_in[k]`` through the front, bank 0, bank 1, bank 2 and bank 3, as the RTL joins them, and then through the top's own core flip-flops to ``scan_out[k]``, for k from 0 to 7. The top's flip-flops come last, so that every partition's scan input stays as the RTL and the synthesized netlist connect it and only ``scan_out`` is moved by the stitching. Each core chain ends on one of the ``res_data`` output registers. The last flip-flop of a chain drives ``scan_out`` in the functional mode too, which makes it a port register, and the result registers are already port registers clocked near the port registers' mean. The core chains' ``scan_in`` and ``scan_out`` ports therefore stand on the bottom edge beside the result pins, near the front where the chains begin and the result stage where they end, and ``scan_en``, ``scan_mode`` and chain 8's ports stay on the left edge. The ``clk_reg`` flip-flops form chain 8, so no chain crosses clocks. A synchronizer's first stage is never the last flip-flop of a chain. The flow stitches the chains and ties the SE pin of every clock gate to ``scan_en``. Both clocks shift at 100 MHz. The chains hold about 2,900 flip-flops each by estimate, about 29 us per load, and the first synthesis gives the real count.

Threshold voltage mix
---------------------

Synthesis maps flip-flops, clock gates, tie cells and the driver cell to low-VT and lets logic mapping choose among low-VT, regular-VT and super-low-VT cells. The clock trees use low-VT buffers. Timing repair may swap logic cells between the three. SLVT cells may make up at most 32% of the cells at each level, counted separately for the top's own cells, the front and the bank.

Power and IR drop
-----------------

The partitions have M1 and M2 rails, M5 straps every 5.4 um and M6 straps every 5.4 um, and bring their supplies out as the M6 straps. The macros' M4 supply stripes connect to the M5 straps above them. The top adds M7 straps every 10.8 um and M8 and M9 straps of 2 um, the widest that the kit allows, every 7.2 um, and stops every grid layer at the notch. M8 and M9 carry no signals. The reorder memory has a grid of its own: M5 pairs of 0.312 um every 1.8 um, with the memory's middle between the two straps of a pair, since its M4 supply stripes are only 8.4 um long and are fed at their middles, and an M7 pair over its middle. The memory stands centred between two core M7 pairs, so that its own pair cuts neither. Fed only from the core M7 pairs beside it, the memory's current crossed 4 to 6 um of M6 and its pins dropped 14 mV (2.0%, run route-6).

Each partition's abstract gives its supply straps as pieces one M5 strap pitch long (2.7 um in the bank, 5.4 um in the front), since the partition takes its current into the strap at each M5 strap. The top's drop analysis draws a block's current at the middle of each pin shape, so one shape for each strap would put a bank's whole current on 17 points, each 3 um to 7 um of M6 away from the nearest M7 strap.

We take the chip's bump grid above the block to have one bump of each rail every 43.2 um in both directions, VSS bumps offset from VDD bumps by half that pitch in x and y, and every bump centred on an M9 strap of its rail, which is six times the M9 pitch. The top's sign-off feeds each rail at its bumps, with each 16 um pad contacting every strap of its rail under it along the pad. ``make bump-sources`` writes these feed points into ``signoff/fpc_top.bumps.toml`` from the top's power grid.

The limit of 2% static drop per rail is shared between the levels, because their drops add. A partition may drop 0.8% between its M6 straps and its cells and macros, and the top 1.2% between its M9 straps, where the bumps feed them, and the partition straps. Sign-off adds 8 mW for each 256 x 128 macro, 3 mW for each 256 x 32 macro and 5 mW for the register file, which is 54 mW of macro power per bank and 221 mW for the block. The cell power comes from the activity of the sustained workload.

Floorplan
---------

::

      0           158  170         328  340           440   x (um)
  230 +-----------+----+-----------+----+
      |  bank2    |    |  bank3    |    |   notch (MAC)
      |  (MX)     |    |  (MX)     |    |
  130 +-----------+----+-----------+----+--------------+
      |  spine: registers, dispatch,    |  front       |
      |  result buffers, reorder        |              |
  100 +-----------+----+-----------+----+              |
      |  bank0    |    |  bank1    |    +--------------+  72
      |           |    |           |    |  result      |
      |           |    |           |    |  stage       |
    0 +-----------+----+-----------+----+--------------+
        register port                ^ corridor
        on the left edge                  results leave at the bottom

The die is a 417.74 x 223.02 um rectangle with a 103.34 x 97.12 um notch at its upper right, where the MAC hard macro sits (section Sizes). The notch is kept free of cells, wires and power grid.

- Each bank's eight macros stand in one row along its edge away from the spine. From left to right they are address low, address high, stack and rate of way 0, then rate, stack, address high and address low of way 1. Every macro has its signal pins on one vertical edge on M4, so the address pair and the stack and rate pair of each way are mirrored to face each other across a 10 um pin channel, which holds their read registers and compare slices. The two rate macros stand back to back in the middle, and their half height leaves room between them and the spine-side band for the merge logic, next to both ways' compare slices. The queue and issue logic and the bank's ports sit in a band along the spine-side edge. The macros block M1 to M4 only.
- The lower banks are placed as drawn, and the upper banks are mirrored (MX), so the ports of all four banks face the spine.
- The front sits under the notch, 4.32 um below the notch's lower inner edge, where ``hdr_data`` enters. The gap between them holds ten rows for the header bus's port buffers. The header control ports come in on the notch's vertical inner edge near the corner and reach the front's left edge at its top. The notch is no taller than the upper bank row, so the front's left edge faces the spine, and the key leaves there into the hash and dispatch logic.
- The spine holds the register port's ``clk_reg`` side at its left end, the spine registers beside each bank, and at its right end the core side of the register port, the time register, hash, dispatch, the result buffers and the write arbiter.
- The reorder memory stands in the result stage under the front, with its pins facing the corridor. In the spine's right end it blocked the key bus from the front, and the corridor and the spine's end overflowed at global route (runs route-3 and route-4).
- The corridor between bank 1 and the front carries the reorder memory's write port and the result handshake down to the result stage, whose output register sits beside the bottom edge.
- Plain channels between partitions are at most 12 um wide.
- Each partition carries a halo of 0.945 um at the top, so that the top's M5 and M6 straps stop clear of the partitions' pins. A halo of 1.08 um ended the M5 straps exactly on the first VSS rail above the lower banks, which then had no via to the grid (run route-4). Above and below the front the halo ends half a row short of the first row beyond it (0.837 um): with 0.945 um the straps in the header gap stopped one row short, and the header port buffers on the first row's VSS rail dropped 50.9 mV (run route-6).
- Every top port meets a buffer or a register of the top before any partition pin. The header bus, ``hdr_ready``, ``res_ready`` and the core chains' scan inputs get a buffer each at global placement, which the placer sets in the header gap or beside the bottom edge. With a 2.16 um gap and no rows there, 1,075 ports ran straight into the front (run route-5).
- The partitions route signals up to M6 and the top up to M7, which it also uses over the partitions.

Pins are placed by query from the interface groups. The result pins stand on every tenth M5 track under the result stage, at least 0.3 um from the M5 supply straps. The top places each ``hdr_data`` pin on M5 directly above the front's matching pin, one on every second M5 track (0.096 um), so the 1,024 pins span about 98 um of the 100 um edge. Pins on a horizontal edge use vertical layers (M5, and M7 at the top), and pins on a vertical edge use M4 and M6.

Clock trees
~~~~~~~~~~~

Each partition builds its own tree from its clock pin, and its timing views give the shortest and longest clock paths behind the pin. At the top the tree builder sees only the top's own registers, clock gates and the reorder memory, because it pads every register to the longest path of a partition that hangs on the same tree. After the tree:

- Every ``clk_core`` leaf net whose registers arrive early gets a chain of buffers in front of its driver, up to the 90th percentile of the leaf nets' median arrivals. The tree builder leaves the branches behind different clock gates up to 70 ps apart.
- Each partition's clock pin is fed from the net where the top's trees part, through a tap buffer there, repeaters every 60 um and a strong driver beside the pin. The pin loads about 30 fF, and a small buffer driving it gave a 100 ps edge and 45 ps more delay on the routed wires than the estimate had (run route-15).
- A trunk of buffers ahead of the top's trees delays all of the top's registers together, until their median arrival reaches the latest partition's tap arrival plus the middle of its tree.
- A chain of buffers in front of each pin's driver then brings that partition's tree middle to the same median. A buffer is kept only if it brings the middle nearer, and the driver's size and threshold voltage take up what is left.

Port registers at every level are then clocked near the mean arrival that the port budgets count from, and the top's delay sits on paths that its registers share.

Sign-off holds the port registers of each level within 5% of the period of their mean arrival (41.65 ps). We apply the same bar across a partition's ports, to its own port registers and the top's registers that face them, around the mean of both sides. The bank's own port registers spread over 68 ps behind its pin, so its tree middle must stand within about 20 ps of the top registers' mean.

Routed repair
~~~~~~~~~~~~~

A repair round runs on the routed database of each level before fill, as an ECO would. It extracts the routed wires, loads the slow and fast corners and times them against the functional constraints. Clock sinks far from their leaf driver get a buffer beside them, a clock gate whose port registers arrive late moves to a nearer and earlier net of the main tree, and leaf nets whose port registers arrive early get a delay buffer. The extracted wires are read before the constraints, because the port budgets count from the register nearest the mean clock arrival at the moment the constraints are read, and sign-off reads its extraction first; read the other way, the choice fell on a register 8 ps later at FF. Listed port buffers move into the row beside their pin (at the top, ``res_ready``'s, which the placer had left 63 um away). Setup repair then sizes cells only, and runs again without buffer removal where the incremental global route cannot follow a removed buffer (``GRT-0703``); slew and capacitance repair and hold repair follow, the hold repair guarded by the setup margin at the slow corner. Unchanged cells stay where they are, the wires of every changed net are removed, and the global and detailed routers take those nets up again. The detailed router reroutes much of the design from its guides, so the margins of this round are wider than at global route.

A second ECO round follows on the repaired database with its extraction. Setup is mended by threshold swaps alone, which keep the outline and pins of every cell, so the swapped cells keep their wires and the extracted values stay valid. The driver of a net over the slew limit is swapped to SLVT in the same way, and a hold buffer on a path that still misses setup takes a faster threshold while hold at FF through it keeps its margin. Hold is then repaired in a session of the fast corner alone, because with both corners loaded the registers behind a clock gate get the slow corner's latency up to the gate at FF too, and hold misses of 10 ps at the top's inputs did not show. That session leaves alone the nets of every path within the setup margin at SS, which the swap session lists. At the top, flat timing read hold from the front's outputs about 7 ps worse than the top's own run on the front's view, so every top endpoint of a path that starts in a partition and has less than 15 ps of hold at FF gets a hold buffer beside its register. In the bank and at the top, loads still within 10% of the slew limit on long nets get a repeater half way from their driver, off the memories and partitions, and the ECO's global route takes no capacity margin, since with the stock 25% it sent a repeater's input net round the memories. Only the nets of the new cells are routed again. The partitions' timing views give each input pin the cells' slew limit of 320 ps, which the written models leave out, so that the top's repair and sign-off hold its wires into a partition to it. The bank and the front keep the reading order of these stages that they signed off with, the constraints before the extraction, so that they rebuild to those databases. Where the detailed router stops on a pin that lost its access point beside a new cell (DRT-1231), that pin's net loses its wires too and the route is run again.

A last stage at the front and the top swaps thresholds for flat timing. The partitions' timing views carry no derate on their check arcs, so the top reads paths across a partition's pins 30 to 70 ps better than flat timing does. At the front, the hold buffers on header-input paths with less than 60 ps of setup at SS take the low threshold while hold at FF through each keeps 15 ps. At the top, the paths into the partitions are held to a setup uncertainty of 100 ps at the partitions' clock pins, 75 ps over the constraints', by threshold swaps, hold buffers included. Each swap is checked in a session of the fast corner and in one of the slow corner, and kept only while the cell's outputs keep 5 ps of hold (15 ps at the front) or what they had without it. The swaps keep every wire, and the stage stops if a net has lost its wires.

Sizes
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Item
     - Size
     - Derivation
   * - bank width
     - 145.04 um core
     - Six 16.72 um and two 8.36 um macros make 117.04 um. Four pin channels of 7 um bring the row to 145.04 um. The planned 10 um channels and 16 um band started the bank at 34%, because the first synthesis gave half the estimated logic.
   * - bank height
     - 92.88 um core
     - The 84 um macro row and a band of at least 8 um. At queue depth 6 the bank has 2,260 um² of cells with scan flip-flops (3,924 flip-flops), so 52% needs (9,129 + 2,260 / 0.52) / 145.04 = 92.91 um, rounded to the nearest pair of rows. The band is 8.88 um and the start is 52.0% (runs/ route-2).
   * - front
     - 100.01 x 54.00 um core
     - The width is the notch's. The first synthesis gives 2,908 um² of cells with 5,122 scan flip-flops, and 2,908 / 0.54 / 100.01 = 53.85 um, rounded up to 54.00 um. The start is 53.9%.
   * - spine height
     - 30.78 um
     - The busiest cut, left of banks 1 and 3, carries the operation bus (about 400 wires), the results of banks 0 and 2 (142), the register crossing (75), the current window (15) and the credits, about 640 wires. M4 and M6 give 36.5 tracks per micron, so 30 um gives 1,094 tracks and a use of 58% before straps. The spine was first sized for the reorder memory (28 um tall with its halo), and keeps at least 30.5 um, rounded to 30.78 um, now that the memory stands in the result stage.
   * - corridor
     - 10.02 um wide
     - About 75 signals, the result word and its handshake. Its track use is read from the top's global route, which has not run yet.
   * - die
     - 417.74 x 223.02 um
     - The width is two banks, the 10.02 um channels and the front; the height is two bank rows, the spine and the edges. The notch is 103.34 x 97.12 um.
   * - channels
     - 10.02 um
     - Between bank0 and bank1, bank2 and bank3, and bank1 and the front, against the 12 um limit.

ECO provision
-------------

The fast-reroute revision reports path changes in reserved bit 58, ``path_changed``. The bit is set only when the operation matched a live way by key (verdict MATCH), the stored stack for the arriving direction, after forwarding, has been learned (depth code other than 15), and that stack differs from the arriving stack. The entry updates as in the base revision, and bits 63:59 stay 0. The revision's RTL and test changes are the patch ``eco/frr/rtl.patch``, which ``make eco-frr-src`` applies to a copy of the frozen sources, so the base revision still builds from its own RTL. The reserved bits are 0 where a bank's result stage or the unparsed word creates them, and the spine, reorder memory and output carry them unchanged, so the change stays inside the bank.

The change adds a 44-bit stack compare per way in the compare stage and a select in the merge, inside the same-bucket loop. Macros, pins, power grid, clock tree, the front and the top stay frozen, and each bank may add or move up to 300 cells. The base revision must therefore leave at least 60 ps of setup slack at SS on the paths into the compare registers, placement room for 300 cells beside the merge logic, and clock leaves there that can take a few more flip-flops on the existing scan chains.

The revision's layout is built on a copy of the routed base bank by scripts in ``eco/frr``, which ``make
eco-frr-bank`` runs:

- The patch adds the revision's gates from register outputs, since register names are the same in both netlists and
  gate names are not. Its three flip-flops stand beside a register on the clock leaf that they join and enter the scan
  chain ahead of it. Every other cell stays locked while the new ones are legalized, each new logic cell with two free
  sites on either side, so that the cells that start just above the half-density strip do not fill the band there.
- The clock tree keeps the base's wires, apart from the three clock leaves that the new flip-flops join. Every other
  clock wire is written again with wire type FIXED, which the detailed router neither rips up nor rewrites.
- The changed nets get the guides of a global route of every signal net with the base flow's settings, around the
  clock wires. The incremental route takes the base's signal wires as fixed and sends the changed nets round the
  crowded middle column at about 2.4 times their length. A base net keeps its own guides where the full route makes it
  more than twice as long or longer by more than 30 um, because such detours cost the key compare 200 ps.
- The detailed router removes every signal wire and routes all signal nets from these guides, at seven threads. With
  the wires of unchanged signal nets kept, it crowded the changed nets beside them and did not converge. With fixed
  clock wires, its passes that rip up every net keep worse results, so the route stops after pass 15 and a second
  route repairs what is left. Where violations then remain with a clock net among their sources, that clock net's
  wire is released (written again as ROUTED) and a third route may move it; the released nets are listed in the
  route's report and no longer keep the base's wires.
- The base flow's routed ECO follows on the extraction (threshold swaps, slew repeaters, hold buffers), and one repeater
  is moved down a channel for a slew miss at SS that the fast corner's session cannot see.

Sign-off's frozen check holds placement, pins, outline and clock tree to the base, and ``scripts/check_clock_wires.tcl`` holds every clock wire to the base's, apart from the three leaves, so a released clock net fails it. Signal wires are free.

As built, the revision is the same in each of the four banks, since the bank is one partition placed four times. Each bank gains 294 cells, 272 from the patch and 22 from the routed ECO (repeaters and hold buffers), moves none of its base cells and resizes 15 by threshold swaps; the top adds, moves, removes and resizes none. The revised bank signs off with +10.7 ps of setup at SS, +13.4 ps of hold at SS and +1.0 ps at FF, and a static drop of 0.71% on its worse rail, against +9.8 ps, +18.3 ps, +2.1 ps and 0.74% in the base bank. The revision's top keeps +11.9 ps of setup, +11.3 and +4.5 ps of hold and a static drop of 1.07% on VDD, as the base top does, and both end SIGNOFF PASS under the release bars. Result bit 58 keeps at least +265.0 ps of setup and +229.9 ps of hold at SS. The revision's top is the base top's database with the revised bank's abstract swapped into the four bank instances in place, so its wires and their extraction are the base's. The figures are from run release-1.1, the clean build and sign-off of release 1.1, whose ECO still routed the clock wires again and whose top had the earlier RTL. Built with the clock wires kept (run route-22), the revised bank's detailed route ends at 10 violations in the band just above the half-density strip, also after the two clock nets among their sources are released, so the revision is not signed off on the current scripts and top.

RTL freeze
----------

The RTL is frozen at commit 71c9d4b, the last change that the routed runs called for (the compare stage's count flags, run route-2). From here an RTL change needs a reason from a report, a review or a failing test, written in its commit and its run record. The fast-reroute revision changes the RTL only through its patch in ``eco/frr``.

Deviations from the architecture plan
-------------------------------------

This specification departs from the didgeridoo-fpc architecture plan in these points:

- The result buffers sit in the top beside the write arbiter, and the bank holds credits for them. The arbitration loop from grant to buffer pop then stays local, and no grant has to cross the spine.
- Queue credits return from the bank's flip-flop straight to the dispatch counter, without a spine register, which gives a round trip of five cycles, within what the queue depth of six covers.
- Stale ways count as misses, and the scrub clears only ways at least 12288 windows old, which are already stale for every operation (section Scrub).
- The top keeps a time register for the scrub, so that time runs on while the link is quiet. It never goes back, moves up to each dispatched header's timestamp, stops once it lies 2,048 windows past the timestamp of a header that waits at dispatch, and keeps below a limit of 4,032 windows past a sample of itself that is older than one scrub pass. A header at or past the limit, which only a long stall can bring, waits at dispatch while passes of the idle scrub move the limit on (section Time base).
- The shift mode leaves ``scan_en`` free instead of holding it at 1, so that ``scan_en``, which the test lowers for the capture cycles, is timed as data at the test clock together with the shift and capture paths. At the top, ``scan_en`` reaches chain 8 and its clock gate on ``clk_reg`` through a buffer and a net of its own, apart from the tree of the ``clk_core`` enables. The tester drives both clock ports from one clock, in phase, and captures with one clock at a time, so in this mode a path between the clocks is timed at the test period for setup and has no hold check, and ``scan_en`` has the scan budget on both clocks. In this mode the resets come from their ports as data, and the tester drives them with the scan ports' budgets and holds them high for the whole test.
- A window lasts 2^(code + 5) cycles, so WINDOW_SHIFT holds the shift less 5. The smallest window is then 32 cycles, which bounds the scrub's visit period against the wrap of the window start.
- The length rule (section Header parsing, rule 6) is the rule against pseudowires without a control word. It needs no guess at the inner frame, because the IP header's own length must account for the frame.
- The result word has the layout of the section Result word, with the verdict in the low bits and the six reserved bits at the top.
