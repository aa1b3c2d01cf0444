didgeridoo-fpc interface
========================

The classifier takes one packet header per cycle on a valid/ready bus, answers each header with one 64-bit result word in header order on a second valid/ready bus, and is configured through a request/acknowledge register port on its own clock. This document says what is seen at those ports and registers. The header parsing rules, the table rules that decide each verdict and the hash that places a flow are given in the didgeridoo-fpc specification, sections Header parsing, Table rules and Top pipeline.

Ports
-----

.. port table begins

.. list-table::
   :header-rows: 1
   :widths: 18 7 6 10 59

   * - Port
     - Width
     - Dir
     - Clock
     - Function
   * - ``clk_core``
     - 1
     - in
     -
     - Core clock, 1.20 GHz (833 ps).
   * - ``rst_core_n``
     - 1
     - in
     - async
     - Core reset, active low. It is asserted asynchronously and released through a two-stage synchronizer.
   * - ``clk_reg``
     - 1
     - in
     -
     - Register clock, 250 MHz (4 ns), asynchronous to ``clk_core``.
   * - ``rst_reg_n``
     - 1
     - in
     - async
     - Register domain reset, active low, asserted and released like ``rst_core_n``.
   * - ``hdr_valid``
     - 1
     - in
     - ``clk_core``
     - A header is offered.
   * - ``hdr_ready``
     - 1
     - out
     - ``clk_core``
     - The block takes the offered header on this edge.
   * - ``hdr_data``
     - 1024
     - in
     - ``clk_core``
     - The first 128 bytes of the frame. Byte i is in bits 8i+7 to 8i.
   * - ``hdr_length``
     - 14
     - in
     - ``clk_core``
     - Length of the whole frame in bytes, without the FCS.
   * - ``hdr_dir``
     - 1
     - in
     - ``clk_core``
     - Tap direction, 0 or 1.
   * - ``hdr_timestamp``
     - 32
     - in
     - ``clk_core``
     - Arrival time of the frame in ``clk_core`` cycles. Its delay to the header transfer may vary by at most 1,024 windows.
   * - ``res_valid``
     - 1
     - out
     - ``clk_core``
     - A result is offered.
   * - ``res_data``
     - 64
     - out
     - ``clk_core``
     - Result word (see Result word).
   * - ``res_ready``
     - 1
     - in
     - ``clk_core``
     - The receiver takes the offered result on this edge.
   * - ``reg_req``
     - 1
     - in
     - ``clk_reg``
     - Register request, four-phase.
   * - ``reg_we``
     - 1
     - in
     - ``clk_reg``
     - 1 for a write, 0 for a read.
   * - ``reg_addr``
     - 8
     - in
     - ``clk_reg``
     - Word address.
   * - ``reg_wdata``
     - 32
     - in
     - ``clk_reg``
     - Write data.
   * - ``reg_ack``
     - 1
     - out
     - ``clk_reg``
     - Register acknowledge, from a flip-flop.
   * - ``reg_rdata``
     - 32
     - out
     - ``clk_reg``
     - Read data, from flip-flops.
   * - ``scan_en``
     - 1
     - in
     -
     - Scan shift enable. Held at 0 in functional mode.
   * - ``scan_mode``
     - 1
     - in
     -
     - Test mode. It takes both resets straight from their ports, past the synchronizers. Held at 0 in functional mode.
   * - ``scan_in``
     - 9
     - in
     -
     - Scan chain inputs. Chains 0 to 7 are on ``clk_core`` and chain 8 on ``clk_reg``.
   * - ``scan_out``
     - 9
     - out
     -
     - Scan chain outputs.

.. port table ends

Transfers
---------

Headers and results move on a valid/ready handshake. A header is transferred on a rising ``clk_core`` edge at which ``hdr_valid`` and ``hdr_ready`` are both high, and a result on an edge at which ``res_valid`` and ``res_ready`` are both high.

- The header inputs are sampled only on the transfer edge. Between transfers the sender may change them or lower ``hdr_valid``.
- ``hdr_ready`` comes from a flip-flop, gated only by the synchronized core reset, so it never depends on an input in the same cycle. It is low during a core reset and the table sweep that follows, and while the front's input buffer is full.
- Bytes of ``hdr_data`` at an index at or past the smaller of ``hdr_length`` and 128 are ignored, and may be unknown.
- Each transferred header gets one result, and results leave in the order of their headers. A core reset is the only exception (see Resets).
- Once ``res_valid`` is high, it stays high and ``res_data`` stays stable until the result is transferred. A core reset is again the only exception.
- ``res_ready`` may stay low for any time. Nothing is lost or reordered, and the block stops taking headers when its buffers are full.

With ``res_ready`` high, the block takes one header per cycle on average under the traffic model of the specification, section Throughput.

Register port
~~~~~~~~~~~~~

An access is a four-phase handshake on ``clk_reg``:

1. The requester sets ``reg_we``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req``. It holds all four stable until ``reg_ack`` rises.
2. The block performs the access once, in the core domain, and raises ``reg_ack``. For a read, ``reg_rdata`` holds the register's value from the edge at which ``reg_ack`` rises until ``reg_req`` falls.
3. The requester lowers ``reg_req``.
4. The block lowers ``reg_ack``. The requester raises ``reg_req`` again only after ``reg_ack`` is low.

Outside a reset and the sweep after a core reset, and with no earlier access (an access that a register reset cut off) still finishing, ``reg_ack`` rises within 8 ``clk_reg`` cycles of ``reg_req``. Writes to a read-only or unused address are ignored and acknowledged as usual. No writable field is wider than 16 bits, so writes ignore bits 31 to 16 of ``reg_wdata``. Unused addresses and unused bits read 0.

Result word
-----------

.. result word begins

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - Bits
     - Field
     - Value
   * - 1:0
     - verdict
     - Verdict code (next table).
   * - 2
     - over_limit
     - The window count after this packet is greater than the limit of the packet's traffic class.
   * - 3
     - saturated
     - The window count after this packet is 0xFFFF.
   * - 4
     - window_restart
     - This packet started a window. It is set for NEW, and for a MATCH whose window is later than the stored window start.
   * - 5
     - ipv6
     - The key is an IPv6 key, so at least one address lacks the IPv4-mapped form ``::ffff:0:0/96``. It is 0 for FULL and UNPARSED.
   * - 6
     - dir_learned
     - This direction had not been seen before. It is set for NEW, and for a MATCH whose stored stack for this direction had depth code 15.
   * - 7
     - direction
     - ``hdr_dir`` of the header.
   * - 8
     - way
     - The way that was matched or filled.
   * - 10:9
     - bank
     - The bank that classified the header.
   * - 13:11
     - class
     - Traffic class of the header.
   * - 57:14
     - opposite
     - The stored stack of the other direction, with its depth code in 57:54, first label in 53:34 and second label in 33:14. Depth code 15 with zero labels means that direction has not been seen.
   * - 63:58
     - reserved
     - Zero in the base revision. The fast-reroute revision defines bit 58 (below) and keeps 63:59 at zero.

A NEW result has opposite set to depth code 15 with zero labels, and a MATCH result the stored stack of the other direction. A FULL result carries its verdict, direction, bank and class and an opposite stack of depth code 15, and all its other fields are 0. Every UNPARSED result is the constant ``64'h03c0_0000_0000_0003`` (verdict 3, opposite depth code 15, every other bit 0).

In the fast-reroute revision, bit 58 (``path_changed``) is set only on a MATCH whose stored stack for the arriving direction has been learned (depth code other than 15) and differs from the arriving stack. It is 0 in every other result.

.. list-table::
   :header-rows: 1
   :widths: 10 16 74

   * - Code
     - Verdict
     - Meaning
   * - 0
     - NEW
     - No live way held the flow, and a way that was not live was filled with it.
   * - 1
     - MATCH
     - A live way held the flow and was updated.
   * - 2
     - FULL
     - Both ways of the bucket hold other live flows. Nothing was written.
   * - 3
     - UNPARSED
     - The header failed a parsing rule and made no table access.

.. result word ends

Registers
---------

Addresses are word addresses on ``reg_addr``, and data is 32 bits wide.

.. register map begins

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 12 52

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ID
     - RO
     - 0x46504331
     - Block identifier.
   * - 0x01
     - WINDOW_SHIFT
     - RW
     - 5
     - Bits 3:0 hold the shift code, 0 to 12. A rate window lasts 2^(code+5) core cycles, from 32 to 131,072. A write of 13, 14 or 15 stores 12, which reads back as 12.
   * - 0x02
     - IDLE_WINDOWS
     - RW
     - 64
     - Bits 12:0. A way is stale when its age in windows exceeds this value (0 to 8191).
   * - 0x08 to 0x0F
     - LIMIT0 to LIMIT7
     - RW
     - 0xFFFF
     - Bits 15:0. Packets per window allowed for traffic class 0 to 7.
   * - 0x10
     - RESULTS_OUT
     - RO
     - 0
     - Results transferred on the result port. It wraps at 2^32.
   * - 0x11
     - UNPARSED_OUT
     - RO
     - 0
     - Transferred results with verdict UNPARSED.
   * - 0x12
     - FULL_OUT
     - RO
     - 0
     - Transferred results with verdict FULL.
   * - 0x13
     - OVER_LIMIT_OUT
     - RO
     - 0
     - Transferred results with over_limit set.

.. register map ends

The four counters are 32 bits wide and wrap at 2^32.

Each header uses the configuration that is in force when it is dispatched to its bank, which happens after its transfer. A write whose ``reg_ack`` rose before a header's transfer therefore applies to that header and every later one.

Resets
------

Each reset can be asserted alone, at any time, and is held low for at least one cycle of its own clock. No port accepts a transfer while the logic behind it is in reset.

.. reset table begins

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Reset
     - What it does alone
   * - ``rst_core_n``
     - ``hdr_ready`` and ``res_valid`` fall at once, so a header offered on the edge where the reset arrives is not taken and no result leaves on it. The pipelines, the reorder state, the tags, the result counters and the configuration registers are cleared. After release each bank sweeps its 256 buckets and marks every way invalid, and ``hdr_ready`` stays low until the sweep has ended. The core side of the register port (request synchronizer, acknowledge flip-flop and read data register) is not cleared while a request is outstanding, so a handshake that has started completes its four phases and its read data stays stable until the request falls. A request that arrives during the reset is served after the sweep. A write whose request rose before the core reset ended may be lost, because the reset clears the configuration, and must be repeated. Its handshake still completes in order. The ``clk_reg`` side is not touched.
   * - ``rst_reg_n``
     - The ``clk_reg`` side of the register port is cleared, so ``reg_ack`` and ``reg_rdata`` go low. An access already accepted by the core side completes there, and its acknowledge is dropped. A new request is taken only after the core side's acknowledge has returned low. A request still high at the release is served as a new access with the inputs as they stand then, even if it was acknowledged before the reset, so a requester that is not reset with the port holds ``reg_we``, ``reg_addr`` and ``reg_wdata`` until ``reg_req`` falls. Header and result traffic, the flow table, the configuration and the counters are not touched.

.. reset table ends

Where requests meet
-------------------

One rule covers the flow table as seen at the ports. The headers act on it one at a time, in transfer order, each by the table rules of the specification with its own timestamp and the configuration that it sampled at dispatch. The bank pipeline, its forwarding and the background scrub are not visible in any result. The outcomes below follow from that rule and are listed because a testbench must check each of them.

Two packets of one new flow two cycles apart in one bucket
   The first gets NEW in the first way that is not live (way 0 before way 1). The second gets MATCH on that way. If it travels in the same direction, dir_learned is 0 and the opposite stack is unseen (depth code 15). If it travels in the other direction, dir_learned is 1 and the opposite stack is the first packet's stack. If the bucket had no way that was not live, both get FULL and nothing is written.

Two new flows racing for the last free way of a bucket
   The earlier header gets NEW in that way, and the later one gets FULL.

A bucket with both ways full or stale
   If both ways are live and neither holds the flow, the result is FULL and the bucket is unchanged. If one way is stale or invalid, the flow fills it and gets NEW. If both are, it fills way 0. A fill replaces the whole entry, so nothing of a stale flow survives in that way.

An operation issued two cycles after another to its bucket
   It sees the first operation's update, just as if the two had been applied at any larger distance. This holds for chains of any length on one bucket.

A returning stale flow
   A flow whose entry has aged past IDLE_WINDOWS gets NEW, not MATCH, with window_restart and dir_learned set, an unseen opposite stack and a count of 1. It fills the first way that is not live, which may be the way that held its old entry or the other one. The result does not depend on whether the scrub has cleared the old entry.

Both ways matching
   A returning stale flow whose old entry sits in way 1 can be refilled into way 0, and the old entry stays where it is. A later packet of the flow stamped at least one window earlier than the packet that refilled it can then find both ways live, whatever IDLE_WINDOWS holds. Way 0 is taken. Against the newest window a key is never live in two ways, unless IDLE_WINDOWS has been raised since the refill. Raised past the old entry's age, it makes that entry live again, both ways then hold the flow, and a third flow of the bucket gets FULL.

Timestamps out of order
   A header whose window is earlier than the stored window start, by fewer than 16,384 windows, counts into the stored window. Its age is 0, so it is live, and window_restart stays 0.

A register write during traffic
   The headers that use the new value form a suffix of the header sequence, and every header transferred after ``reg_ack`` rose is in it. For a header transferred before ``reg_ack`` rose, the value that it uses is free. Each header uses exactly one value of each register. Changing WINDOW_SHIFT while entries are live leaves their window starts on the old scale, so their age and restart follow the table rules applied to the stored values.

A counter read during traffic
   The value is the count at some core cycle between ``reg_req`` rising and ``reg_ack`` rising. Whether a result transferred in that interval is included is free.

Results of several banks completing together
   The order in which they enter the reorder memory is free and not visible. They leave in header order.

``res_ready`` held low
   The offered result and ``res_valid`` stay as they are. The block goes on taking headers until 64 results are pending and its input stages are full, and then lowers ``hdr_ready``. A gap between headers taken before that can stay in an input stage and counts as full there, so a block that had no header pending takes at least 73 and at most 78 headers before ``hdr_ready`` stays low. When ``res_ready`` rises, the results follow in header order with none lost. The scrub goes on during the stall. The time base runs on while a header waits at dispatch until it lies 2,048 windows past that header's timestamp, and then stops, so a stall of any length cannot age the entries that the waiting headers refer to. After a stall in which a header waited at dispatch for more than 5,056 windows less 82,944 cycles (2,464 windows at WINDOW_SHIFT 0), a header can find its timestamp at or past the limit of the time base until the time base has caught up. That takes about 5,200 cycles after the stall has drained with the banks idle, and about 6,100 with a header every three cycles over the banks in turn. Only headers that give one bank an operation in every second cycle leave it no idle slot to scrub in; a header can then meet the limit up to 82,944 cycles after the drain, and waits about 650 cycles. Such a header waits at dispatch for about 5,200 cycles at most, while the scrub clears every entry that it could find 16,384 windows old or more (didgeridoo-fpc specification, section Time base). Each header therefore gets the result of the table rules for its own timestamp, as long as the timestamps in the block lie less than 2^31 cycles apart.

Core reset alone in mid-traffic
   No header is taken and no result leaves from the first ``clk_core`` edge after ``rst_core_n`` falls. Headers taken before it and not yet answered get no result. After release, ``hdr_ready`` rises within 300 ``clk_core`` cycles. A header offered in the first cycle with ``hdr_ready`` high is taken and meets an empty table, so a parsed header gets NEW. A register request raised in the first ``clk_reg`` cycle after release is acknowledged after the sweep, reads the reset values and writes normally.

Core reset during a register read
   The handshake completes in order. ``reg_rdata`` holds either the value before the reset or the reset value, which one is free, and it stays stable until ``reg_req`` falls.

Core reset during a register write
   The handshake completes in order. A write whose ``reg_req`` rose before the core reset ended may be lost and must be repeated by software.

Register reset alone in mid-traffic
   Header and result traffic go on unchanged. An access whose ``reg_ack`` had not risen when the register reset arrived may or may not take effect, which one is free, and it is never acknowledged. Software repeats it. An access whose ``reg_ack`` had risen has taken effect. A request raised in the first ``clk_reg`` cycle after release, or held high across the release, is served once the core side has finished any earlier access, and gets its own acknowledge in order.

Both resets together
   The outcome is that of a core reset alone, and the ``clk_reg`` side starts from its reset state. The first access after both have ended is acknowledged after the sweep.
