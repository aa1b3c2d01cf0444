// Top of the MPLS flow-pairing classifier with its front, four banks and spine logic.
module fpc_top
  import fpc_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   rst_core_n,
  input  logic                   clk_reg,
  input  logic                   rst_reg_n,

  input  logic                   hdr_valid,
  output logic                   hdr_ready,
  input  logic [HDR_BITS-1:0]    hdr_data,
  input  logic [LENGTH_BITS-1:0] hdr_length,
  input  logic                   hdr_dir,
  input  logic [TIME_BITS-1:0]   hdr_timestamp,

  output logic                   res_valid,
  output logic [RESULT_BITS-1:0] res_data,
  input  logic                   res_ready,

  input  logic                   reg_req,
  input  logic                   reg_we,
  input  logic [7:0]             reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_ack,
  output logic [31:0]            reg_rdata,

  input  logic                   scan_en,
  input  logic                   scan_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SCAN_CHAINS:0]   scan_in,   // chain 8 is stitched by the flow
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_CHAINS:0]   scan_out
);

  // RESETS
  logic             core_reset_n;
  logic             reg_reset_n;
  logic             front_reset_n;
  logic [BANKS-1:0] bank_reset_n;
  logic [BANKS-1:0] sweep_done;
  logic             accept_en;

  // HEADER SIDE
  logic                             front_hdr_ready;
  logic                             key_valid;
  logic                             key_ready;
  logic                             key_parsed;
  logic [KEY_BITS-1:0]              key_data;
  logic                             key_dir;
  logic [STACK_BITS-1:0]            key_stack;
  logic [CLASS_BITS-1:0]            key_class;
  logic [TIME_BITS-1:0]             key_timestamp;
  logic [BANK_BITS+BUCKET_BITS-1:0] key_hash;

  logic                             skid_valid;
  logic                             skid_ready;
  logic                             skid_parsed;
  logic [KEY_BITS-1:0]              skid_key;
  logic                             skid_dir;
  logic [STACK_BITS-1:0]            skid_stack;
  logic [CLASS_BITS-1:0]            skid_class;
  logic [TIME_BITS-1:0]             skid_timestamp;
  logic [BANK_BITS+BUCKET_BITS-1:0] skid_hash;

  logic                   head_valid;
  logic                   head_take;
  logic                   dispatch_waiting;
  logic                   head_parsed;
  logic [KEY_BITS-1:0]    head_key;
  logic                   head_dir;
  logic [STACK_BITS-1:0]  head_stack;
  logic [CLASS_BITS-1:0]  head_class;
  logic [TIME_BITS-1:0]   head_timestamp;
  logic [BANK_BITS-1:0]   head_bank;
  logic [BUCKET_BITS-1:0] head_bucket;

  // SPINE
  logic [BANKS-1:0]                  op_valid;
  logic [BANKS-1:0][KEY_BITS-1:0]    op_key;
  logic [BANKS-1:0][BUCKET_BITS-1:0] op_bucket;
  logic [BANKS-1:0][TAG_BITS-1:0]    op_tag;
  logic [BANKS-1:0]                  op_dir;
  logic [BANKS-1:0][STACK_BITS-1:0]  op_stack;
  logic [BANKS-1:0][CLASS_BITS-1:0]  op_class;
  logic [BANKS-1:0][WINDOW_BITS-1:0] op_window;
  logic [BANKS-1:0][LIMIT_BITS-1:0]  op_limit;
  logic [BANKS-1:0][IDLE_BITS-1:0]   op_idle;
  logic [BANKS-1:0]                  op_credit;
  logic [BANKS-1:0][WINDOW_BITS-1:0] now_window;

  logic [BANKS-1:0]                  bank_res_valid;
  logic [BANKS-1:0][RESULT_BITS-1:0] bank_res_data;
  logic [BANKS-1:0][TAG_BITS-1:0]    bank_res_tag;
  logic [BANKS-1:0]                  res_credit;

  // RESULT SIDE
  logic [BANKS-1:0]                  buffer_valid;
  logic [BANKS-1:0][RESULT_BITS-1:0] buffer_data;
  logic [BANKS-1:0][TAG_BITS-1:0]    buffer_tag;
  logic [BANKS-1:0]                  buffer_pop;
  logic                              unparsed_valid;
  logic [TAG_BITS-1:0]               unparsed_tag;
  logic                              tag_retire;
  logic                              out_valid;
  logic                              result_transfer;

  // CONFIGURATION AND TIME
  localparam int SAMPLES = 5;
  localparam int CREDIT_BITS = $clog2(fpc_bank_pkg::BANK_QUEUE_DEPTH + 1);

  logic [SHIFT_CODE_BITS-1:0]        window_shift;
  logic [SHIFT_CODE_BITS-1:0]        active_shift;
  logic                              shift_pending;
  logic                              shift_switch;
  logic [IDLE_BITS-1:0]              idle_windows;
  logic [7:0][LIMIT_BITS-1:0]        limits;
  logic [15:0]                       now_low;
  logic [15:0]                       now_high;
  logic                              now_low_full;
  logic [TIME_BITS-1:0]              now;
  logic [WINDOW_BITS-1:0]            current_window;
  logic [13:0]                       sample_phase;
  logic [SAMPLES-1:0][TIME_BITS-1:0] time_samples;
  logic [TIME_BITS-1:0]              lead_base;
  logic [TIME_BITS-1:0]              time_budget;
  logic [TIME_BITS-1:0]              limit_next;
  logic [TIME_BITS-1:0]              time_limit;
  logic                              limit_steady;
  logic [TIME_BITS-1:0]              time_half;
  logic                              limit_wraps;
  logic                              now_below_top;
  logic [TIME_BITS-1:0]              now_half;
  logic                              head_moves_now;
  logic                              now_to_limit;
  logic [TIME_BITS-1:0]              head_lead;
  logic [TIME_BITS-1:0]              hold_mask;
  logic                              now_room;
  logic                              limit_moves;
  logic [1:0]                        limit_moved;
  logic                              clear_taken;
  logic [TIME_BITS-1:0]              limit_room;
  logic [TIME_BITS-13:0]             now_block_next;
  logic                              skid_fits_at_once;
  logic                              skid_from_entry;
  logic [TIME_BITS-1:0]              skid_entry_timestamp;
  logic                              entry_fits;
  logic                              head_stays;
  logic                              held_fits;
  logic                              lead_known_next;
  logic                              lead_fits_next;
  logic                              lead_blocked;
  logic                              head_open;
  logic                              head_held;
  logic                              table_clear;
  logic                              table_clear_next;
  logic [2:0]                        catch_up;
  logic                              pass_end;
  logic                              pass_restart;
  logic [TIME_BITS-1:0]              pass_base;
  logic [BANKS-1:0]                  spine_loads;
  logic [BANKS-1:0]                  slot_idle;
  logic [BANKS-1:0]                  sweep_seen;
  logic [BANKS-1:0]                  credit_late;
  logic [BANKS-1:0]                  credit_later;
  logic [BANKS-1:0]                  scrub_mark;
  logic [BANKS-1:0][1:0]             window_updates;
  logic [BANKS-1:0]                  window_fresh;
  logic [BANKS-1:0]                  visit_counted;
  logic [BANKS-1:0]                  visit_last;
  logic [BANKS-1:0][8:0]             bank_visits;
  logic [BANKS-1:0]                  bank_done;
  logic [15:0]                       pass_age;
  logic                              now_was_below;
  logic                              limit_reached;
  logic [15:0]                       clock_low;
  logic [15:0]                       clock_high;
  logic                              clock_low_full;
  logic [TIME_BITS-1:0]              clock;
  logic [TIME_BITS-1:0]              clock_half;
  logic [TIME_BITS-1:0]              clock_next;
  logic                              head_moves_clock;
  logic                              clock_take;
  logic [TIME_BITS-1:0]              clock_stamp;
  logic                              clock_ahead;
  logic                              clock_below_top;
  logic [3:0]                        quiet_cycles;
  logic                              time_quiet;
  logic                              now_catches_up;
  logic                              time_held;
  logic [BANKS-1:0]                  bank_empty;
  logic                              all_banks_empty;
  logic [BANKS-1:0][CREDIT_BITS-1:0] credits_away;
  logic [BANKS-1:0][CREDIT_BITS-1:0] window_wait;
  logic [BANKS-1:0]                  credit_seen;
  logic [BANKS-1:0]                  window_done;
  logic [BANKS-1:0][WINDOW_BITS-1:0] window_next;

  // REGISTER PORT
  logic                  request;
  logic                  request_we;
  logic [7:0]            request_address;
  logic [LIMIT_BITS-1:0] request_wdata;
  logic                  acknowledge;
  logic [31:0]           read_data;

  // SCAN
  logic [SCAN_CHAINS-1:0]            front_scan_out;
  logic [BANKS-1:0][SCAN_CHAINS-1:0] bank_scan_out;

  // RESET SYNCHRONIZERS
  fpc_reset_sync u_core_reset_sync (
    .clk         (clk_core),
    .reset_in_n  (rst_core_n),
    .scan_mode   (scan_mode),
    .reset_out_n (core_reset_n)
  );

  fpc_reset_sync u_reg_reset_sync (
    .clk         (clk_reg),
    .reset_in_n  (rst_reg_n),
    .scan_mode   (scan_mode),
    .reset_out_n (reg_reset_n)
  );

  // PARTITION RESETS
  // One register per partition, placed beside it, so the partitions leave
  // reset one cycle after the top's own logic.
  always_ff @(posedge clk_core) begin
    front_reset_n <= core_reset_n;
  end

  always_ff @(posedge clk_core) begin
    for (int b = 0; b < BANKS; b++) begin
      bank_reset_n[b] <= core_reset_n;
    end
  end

  // ACCEPT AFTER SWEEP
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      accept_en <= 1'b0;
    end else begin
      accept_en <= &sweep_done;
    end
  end

  // HEADER PORT
  assign hdr_ready = front_hdr_ready & core_reset_n;

  fpc_front u_front (
    .clk_core      (clk_core),
    .rst_core_n    (front_reset_n),
    .accept_en     (accept_en),
    .hdr_valid     (hdr_valid),
    .hdr_data      (hdr_data),
    .hdr_length    (hdr_length),
    .hdr_dir       (hdr_dir),
    .hdr_timestamp (hdr_timestamp),
    .hdr_ready     (front_hdr_ready),
    .key_valid     (key_valid),
    .key_ready     (key_ready),
    .key_parsed    (key_parsed),
    .key_data      (key_data),
    .key_dir       (key_dir),
    .key_stack     (key_stack),
    .key_class     (key_class),
    .key_timestamp (key_timestamp),
    .scan_en       (scan_en),
    .scan_in       (scan_in[SCAN_CHAINS-1:0]),
    .scan_out      (front_scan_out)
  );

  // SKID, HASH AND DISPATCH
  fpc_top_skid u_skid (
    .clk_core      (clk_core),
    .reset_n       (core_reset_n),
    .key_valid     (key_valid),
    .key_ready     (key_ready),
    .key_parsed    (key_parsed),
    .key_data      (key_data),
    .key_dir       (key_dir),
    .key_stack     (key_stack),
    .key_class     (key_class),
    .key_timestamp (key_timestamp),
    .key_hash      (key_hash),
    .out_valid     (skid_valid),
    .out_ready     (skid_ready),
    .out_parsed    (skid_parsed),
    .out_key       (skid_key),
    .out_dir       (skid_dir),
    .out_stack     (skid_stack),
    .out_class     (skid_class),
    .out_timestamp (skid_timestamp),
    .out_hash      (skid_hash),
    .out_from_entry (skid_from_entry),
    .entry_timestamp (skid_entry_timestamp)
  );

  fpc_top_hash u_hash (
    .clk_core       (clk_core),
    .reset_n        (core_reset_n),
    .key_data       (key_data),
    .key_hash       (key_hash),
    .in_valid       (skid_valid),
    .in_ready       (skid_ready),
    .in_parsed      (skid_parsed),
    .in_key         (skid_key),
    .in_dir         (skid_dir),
    .in_stack       (skid_stack),
    .in_class       (skid_class),
    .in_timestamp   (skid_timestamp),
    .in_hash        (skid_hash),
    .head_valid     (head_valid),
    .head_take      (head_take),
    .head_parsed    (head_parsed),
    .head_key       (head_key),
    .head_dir       (head_dir),
    .head_stack     (head_stack),
    .head_class     (head_class),
    .head_timestamp (head_timestamp),
    .head_bank      (head_bank),
    .head_bucket    (head_bucket)
  );

  fpc_top_dispatch u_dispatch (
    .clk_core       (clk_core),
    .reset_n        (core_reset_n),
    .head_valid     (head_valid),
    .head_open      (head_open),
    .head_take      (head_take),
    .head_parsed    (head_parsed),
    .head_key       (head_key),
    .head_dir       (head_dir),
    .head_stack     (head_stack),
    .head_class     (head_class),
    .head_timestamp (head_timestamp),
    .head_bank      (head_bank),
    .head_bucket    (head_bucket),
    .window_shift   (active_shift),
    .idle_windows   (idle_windows),
    .limits         (limits),
    .tag_retire     (tag_retire),
    .unparsed_valid (unparsed_valid),
    .unparsed_tag   (unparsed_tag),
    .op_valid       (op_valid),
    .op_key         (op_key),
    .op_bucket      (op_bucket),
    .op_tag         (op_tag),
    .op_dir         (op_dir),
    .op_stack       (op_stack),
    .op_class       (op_class),
    .op_window      (op_window),
    .op_limit       (op_limit),
    .op_idle        (op_idle),
    .op_credit      (op_credit),
    .spine_loads    (spine_loads),
    .bank_empty     (bank_empty),
    .credits_away   (credits_away)
  );

  // TIME
  // The time register now counts core cycles in the frame of hdr_timestamp,
  // and every bank's scrub judges its ways against the window of now
  // (specification, section Time base):
  // - now never goes back. A dispatched header moves it up to its own
  //   timestamp, and between dispatches it counts every cycle, except while a
  //   header that waits at dispatch lies 2,048 windows behind it.
  // - now stays below the limit, a sample of now taken 66,560 to 82,943
  //   cycles earlier plus 4,032 windows, so it moves less than 4,096 windows
  //   between two visits of the scrub to a bucket. A header at or past the
  //   limit waits at dispatch.
  // - A pass ends once every bank's scrubs have visited every bucket,
  //   and the samples take the value of now at its start. While a header
  //   waits at the limit, or clock stands past it, now moves to the limit,
  //   and after eight such passes the table is clear.
  // The counter is split in halves like the result counters, with a flag
  // that the low half is all ones.
  localparam logic [13:0] SAMPLE_USE = 14'd1024;
  localparam logic [TIME_BITS-1:0] BUDGET_WINDOWS = 32'd4032;
  localparam logic [8:0] PASS_VISITS_LAST = 9'd315;       // 256 scrubs and a margin
  localparam logic [3:0] QUIET_SETTLE = 4'd8;
  localparam logic [2:0] CATCH_UP_LAST = 3'd7;
  localparam int HOLD_WINDOW_BITS = 11;

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      dispatch_waiting <= 1'b0;
    end else begin
      dispatch_waiting <= head_valid & ~head_take;
    end
  end

  // WINDOW SCALE
  // A new WINDOW_SHIFT is taken once every bank has issued the operations
  // dispatched before it, and dispatch waits until then, so that no scrub
  // judges the ways of one scale against a window of the other.
  assign shift_pending = window_shift != active_shift;
  assign shift_switch = shift_pending & all_banks_empty & ~head_open;

  always_ff @(posedge clk_core) begin
    if (!core_reset_n || shift_switch) begin
      active_shift <= window_shift;
    end
  end

  // LEAD
  // The limit is the sample under it plus 4,032 windows, registered. A time
  // at or past the limit and less than half the counter's range past the
  // sample is ahead of the lead; every other time fits, including one behind
  // the sample. The comparisons are trees of two-bit groups, because the next
  // head's timestamp comes from the front's output late in the cycle.
  function automatic logic time_less(logic [TIME_BITS-1:0] a, logic [TIME_BITS-1:0] b);
    logic [TIME_BITS-1:0] less;
    logic [TIME_BITS-1:0] equal;
    less = ~a & b;
    equal = ~(a ^ b);
    for (int width = 1; width < TIME_BITS; width = width * 2) begin
      for (int low = 0; low < TIME_BITS; low = low + 2 * width) begin
        less[low] = less[low + width] | (equal[low + width] & less[low]);
        equal[low] = equal[low + width] & equal[low];
      end
    end
    return less[0];
  endfunction

  function automatic logic time_ahead(logic [TIME_BITS-1:0] value, logic [TIME_BITS-1:0] limit,
                                      logic [TIME_BITS-1:0] half, logic wraps);
    return wraps ? (!time_less(value, limit) || time_less(value, half))
                 : (!time_less(value, limit) && time_less(value, half));
  endfunction

  assign limit_next = lead_base + time_budget;

  always_ff @(posedge clk_core) begin
    time_budget <= BUDGET_WINDOWS << (5'(active_shift) + 5'(SHIFT_BASE));
    time_limit <= limit_next;
    limit_steady <= limit_next == time_limit;
  end

  assign time_half = {~lead_base[TIME_BITS-1], lead_base[TIME_BITS-2:0]};
  assign limit_wraps = time_less(time_half, time_limit);
  assign now_below_top = !time_ahead(now, time_limit, time_half, limit_wraps);
  // A dispatched head moves now up when its timestamp lies at or after now,
  // less than half the counter's range on.
  assign now_half = {~now[TIME_BITS-1], now[TIME_BITS-2:0]};
  assign head_moves_now = table_clear | time_ahead(head_timestamp, now, now_half, now[TIME_BITS-1]);

  // The test for the next head is registered. The limit only rises, except
  // after a dispatch that clears the table and at a change of the window
  // scale. Its sample and scale then load a cycle later, and the limit
  // follows two cycles after that, so the test is not known until four
  // cycles after such a dispatch and three after the change. A stale test of a rising limit holds at most one head
  // too long. A head that stays is tested exactly. A new head's timestamp
  // comes from the front late in the cycle, so it is tested only for fitting
  // at once: its bits 31:12 equal those of now or of now plus 4,096 cycles,
  // and the limit lies at least 8,192 cycles past now. A new head that does
  // not fit at once is tested exactly in its second cycle. A new head from
  // the skid's entry register is tested exactly at once.
  assign held_fits = !time_ahead(head_timestamp, time_limit, time_half, limit_wraps);
  assign entry_fits = !time_ahead(skid_entry_timestamp, time_limit, time_half, limit_wraps);
  assign limit_room = time_limit - now;
  assign now_block_next = now[TIME_BITS-1:12] + 1'b1;
  assign skid_fits_at_once = skid_from_entry ? entry_fits :
                             (limit_room[TIME_BITS-1:13] != '0) && !limit_room[TIME_BITS-1] &&
                             (skid_timestamp[TIME_BITS-1:12] == now[TIME_BITS-1:12] ||
                              skid_timestamp[TIME_BITS-1:12] == now_block_next);
  assign head_stays = head_valid & ~head_take;
  assign limit_moves = clear_taken | shift_switch;

  // The dispatch's gate and the hold of a head that waits for the lead are
  // registered too, from the next values of the test and of the table's
  // state, so that only one register joins the dispatch decision.
  assign lead_known_next = core_reset_n && !(head_take && table_clear) && !limit_moves && !(|limit_moved) && !shift_pending;
  assign lead_fits_next = head_stays ? held_fits : (skid_valid & skid_fits_at_once);

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      limit_moved <= '1;
    end else begin
      limit_moved <= {limit_moved[0], limit_moves};
    end
  end

  always_ff @(posedge clk_core) begin
    head_open <= (table_clear_next & ~shift_pending) | (lead_known_next & lead_fits_next);
    lead_blocked <= head_stays & lead_known_next & ~held_fits & ~table_clear_next;
  end

  // A hold decided against the limit of the cycle before counts only while
  // the limit stands, because a risen limit can release the head. Moving now
  // to the new limit on the old decision would carry it past the released
  // header's timestamp by up to the rise.
  assign head_held = head_valid & lead_blocked & limit_steady;
  assign now_to_limit = head_held & now_below_top;

  // CLOCK
  // clock reads what now would read had it never stopped. It counts every
  // cycle and moves up to each dispatched header's timestamp, a cycle later
  // to keep the dispatch decision's load small. Once no header
  // has been at dispatch or in the skid for eight cycles, every header still
  // in the front was taken within its latency, and now catches up with clock
  // as far as the limit allows.
  assign clock = {clock_high, clock_low};
  assign clock_half = {~clock[TIME_BITS-1], clock[TIME_BITS-2:0]};
  assign clock_next = {clock_high + 16'(clock_low_full), clock_low + 1'b1};
  assign head_moves_clock = table_clear | time_ahead(head_timestamp, clock, clock_half, clock[TIME_BITS-1]);
  assign clock_ahead = time_ahead(clock, now, now_half, now[TIME_BITS-1]);
  assign clock_below_top = !time_ahead(clock, time_limit, time_half, limit_wraps);

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      clock_take <= 1'b0;
    end else begin
      clock_take <= head_take & head_moves_clock;
    end
    clock_stamp <= head_timestamp + 1'b1;
  end

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      clock_low <= '0;
      clock_high <= '0;
      clock_low_full <= 1'b0;
    end else if (clock_take) begin
      clock_low <= clock_stamp[15:0];
      clock_high <= clock_stamp[31:16];
      clock_low_full <= clock_stamp[15:0] == 16'hffff;
    end else begin
      clock_low <= clock_low + 1'b1;
      clock_high <= clock_high + 16'(clock_low_full);
      clock_low_full <= clock_low == 16'hfffe;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_reset_n || head_valid || skid_valid) begin
      quiet_cycles <= '0;
    end else if (!time_quiet) begin
      quiet_cycles <= quiet_cycles + 1'b1;
    end
  end

  assign time_quiet = quiet_cycles == QUIET_SETTLE;
  assign now_catches_up = time_quiet & now_below_top & clock_ahead;

  // HOLD
  // While a header waits at dispatch, now runs on until it lies 2,048 windows
  // past the header's timestamp, so a short stall leaves no lag behind the
  // timestamps that follow it. The test is registered, so it stops one cycle
  // short to leave room for the cycle that now counts meanwhile.
  assign head_lead = now - head_timestamp;
  assign hold_mask = ~(TIME_BITS'('1) << (5'(active_shift) + 5'(SHIFT_BASE) + 5'(HOLD_WINDOW_BITS)));

  always_ff @(posedge clk_core) begin
    now_room <= head_lead[TIME_BITS-1] | (((head_lead & ~hold_mask) == '0) & ((head_lead & hold_mask) != hold_mask));
  end

  // TIME REGISTER
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      now_low <= '0;
      now_high <= '0;
      now_low_full <= 1'b0;
    end else if (head_take & head_moves_now) begin
      now_low <= head_timestamp[15:0];
      now_high <= head_timestamp[31:16];
      now_low_full <= head_timestamp[15:0] == 16'hffff;
    end else if (now_to_limit || (now_catches_up && !clock_below_top)) begin
      now_low <= time_limit[15:0];
      now_high <= time_limit[31:16];
      now_low_full <= time_limit[15:0] == 16'hffff;
    end else if (now_catches_up) begin
      now_low <= clock_next[15:0];
      now_high <= clock_next[31:16];
      now_low_full <= clock_next[15:0] == 16'hffff;
    end else if (now_below_top & (~dispatch_waiting | now_room)) begin
      now_low <= now_low + 1'b1;
      now_high <= now_high + 16'(now_low_full);
      now_low_full <= now_low == 16'hfffe;
    end
  end

  assign now = {now_high, now_low};
  assign current_window = WINDOW_BITS'((now >> SHIFT_BASE) >> active_shift);

  // SAMPLES
  // now is sampled every 16,384 cycles, and the sample taken four samples
  // earlier goes under the limit 1,024 cycles after each. The cycle after a
  // dispatch that clears the table and a change of the window scale load
  // every sample with now, and the end of a pass with the pass's base.
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      sample_phase <= '0;
      clear_taken <= 1'b0;
    end else begin
      sample_phase <= sample_phase + 1'b1;
      clear_taken <= head_take & table_clear;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      time_samples <= '0;
      lead_base <= '0;
    end else if (pass_end) begin
      time_samples <= {SAMPLES{pass_base}};
      lead_base <= pass_base;
    end else if (clear_taken | shift_switch) begin
      time_samples <= {SAMPLES{now}};
      lead_base <= now;
    end else begin
      if (sample_phase == '0) begin
        time_samples <= {time_samples[SAMPLES-2:0], now};
      end
      if (sample_phase == SAMPLE_USE) begin
        lead_base <= time_samples[SAMPLES-1];
      end
    end
  end

  // PASSES
  // A pass ends once every bank has written back 316 scrubs since it began
  // that judged against the pass's base or later, enough to visit every
  // bucket, and the samples then take the base. The top follows each bank's
  // issue slots from what it sees of the bank, a cycle late:
  // - The bank has no operation queued or arriving in a cycle when its spine
  //   register is clear and its credits away are only the one that the spine
  //   loads, with no issue in the cycle before.
  // - In such a cycle, after its reset sweep, the bank issues a scrub unless
  //   it issued one or three cycles earlier, as its slot rule says, and the
  //   top marks it. Issues of operations show in the bank's credit pulses. A
  //   scrub that the bank forces while operations wait is not marked, and it
  //   never closes the slot of a cycle that the top marks: the bank is busy in
  //   the cycle after it, and idle three cycles after it only when an
  //   operation issued in the cycle before, which closes that slot.
  // - A marked scrub is current when the bank's copy of the window has taken
  //   a value of now from the pass's restart or later, which two window
  //   updates since the restart make sure of. An operation issued three cycles
  //   after an idle scrub cancels its write-back, so a current scrub counts
  //   four cycles after its issue, once the credit pulses show that none did.
  // - Every scrub that a bank writes back after its first current one visits
  //   the next bucket, so 316 counted write-backs visit all 256 buckets, with
  //   room for the write-backs still under way at the end.
  // This counts idle slots between operations at any spacing. A bank that
  // takes an operation in every one of its slots scrubs only when forced, and
  // a pass ends only once it has gaps again.
  // A pass starts again when now reaches the limit, at the other events that
  // load the samples, and after 65,535 cycles, which keeps its base no older
  // than the sample under the limit.
  assign all_banks_empty = &bank_empty;
  assign limit_reached = now_was_below & ~now_below_top;
  assign pass_restart = pass_end | clear_taken | shift_switch | limit_reached | (pass_age == '1);

  always_ff @(posedge clk_core) begin
    now_was_below <= now_below_top;
  end

  always_ff @(posedge clk_core) begin
    if (!core_reset_n || pass_restart) begin
      pass_base <= now;
      pass_age <= '0;
    end else begin
      pass_age <= pass_age + 1'b1;
    end
  end

  assign pass_end = &(bank_done | visit_last);

  // Each term of the slot model is a register, so the late credit pulses
  // reach no further than one gate ahead of a register.
  for (genvar b = 0; b < BANKS; b++) begin : g_pass_bank
    logic [2:0] marks;
    logic [3:0] fresh;

    assign scrub_mark[b] = sweep_seen[b] & slot_idle[b] & ~credit_seen[b] & ~marks[0] & ~credit_later[b] & ~marks[2];
    assign visit_counted[b] = fresh[3] & ~credit_seen[b];
    assign visit_last[b] = visit_counted[b] & (bank_visits[b] == PASS_VISITS_LAST);

    always_ff @(posedge clk_core) begin
      if (!core_reset_n) begin
        slot_idle[b] <= 1'b0;
        sweep_seen[b] <= 1'b0;
        credit_late[b] <= 1'b0;
        credit_later[b] <= 1'b0;
        marks <= '0;
      end else begin
        slot_idle[b] <= ~op_valid[b] & (credits_away[b] == CREDIT_BITS'(spine_loads[b]));
        sweep_seen[b] <= sweep_done[b];
        credit_late[b] <= credit_seen[b];
        credit_later[b] <= credit_late[b];
        marks <= {marks[1:0], scrub_mark[b]};
      end
    end

    always_ff @(posedge clk_core) begin
      if (!core_reset_n || pass_restart) begin
        window_updates[b] <= '0;
        window_fresh[b] <= 1'b0;
        fresh <= '0;
        bank_visits[b] <= '0;
        bank_done[b] <= 1'b0;
      end else begin
        if (window_done[b] && window_updates[b] != 2'd2) begin
          window_updates[b] <= window_updates[b] + 1'b1;
        end
        window_fresh[b] <= window_updates[b] == 2'd2;
        fresh <= {fresh[2:0], scrub_mark[b] & window_fresh[b]};
        if (visit_counted[b] && !bank_done[b]) begin
          bank_visits[b] <= bank_visits[b] + 1'b1;
          bank_done[b] <= bank_visits[b] == PASS_VISITS_LAST;
        end
      end
    end
  end

  // CATCH-UP
  // The table is clear after reset, whose sweep writes every way, and after
  // eight passes that ended with now held at the limit, by the head or by
  // clock.
  assign time_held = head_held | ~clock_below_top;
  assign table_clear_next = !core_reset_n || (!head_take && (table_clear ||
                            (pass_end && time_held && catch_up == CATCH_UP_LAST)));

  always_ff @(posedge clk_core) begin
    table_clear <= table_clear_next;
    if (!core_reset_n || head_take || (pass_end && !time_held)) begin
      catch_up <= '0;
    end else if (pass_end && catch_up != CATCH_UP_LAST) begin
      catch_up <= catch_up + 1'b1;
    end
  end

  // BANK WINDOWS
  // A bank takes a window of now once every operation that was dispatched to
  // it before now had that value has issued, so that its scrub never judges
  // against a time that passes an operation it has still to issue by more
  // than the spread of the timestamps' delay. Credits come home in issue
  // order, and each one that comes home counts down the operations still to
  // issue. The count starts from the credits that are not home and follows
  // the credit pulses a cycle late, which keeps the pulses' load small.
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      credit_seen <= '0;
    end else begin
      credit_seen <= op_credit;
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      window_done[b] = (window_wait[b] == '0) | ((window_wait[b] == CREDIT_BITS'(1)) & credit_seen[b]);
    end
  end

  always_ff @(posedge clk_core) begin
    for (int b = 0; b < BANKS; b++) begin
      if (!core_reset_n) begin
        window_wait[b] <= '0;
      end else if (window_done[b]) begin
        window_wait[b] <= credits_away[b];
      end else begin
        window_wait[b] <= window_wait[b] - CREDIT_BITS'(credit_seen[b]);
      end
    end
  end

  always_ff @(posedge clk_core) begin
    for (int b = 0; b < BANKS; b++) begin
      if (window_done[b]) begin
        now_window[b] <= window_next[b];
        window_next[b] <= current_window;
      end
    end
  end

  // BANKS
  fpc_bank u_bank0 (
    .clk_core   (clk_core),
    .rst_core_n (bank_reset_n[0]),
    .op_valid   (op_valid[0]),
    .op_key     (op_key[0]),
    .op_bucket  (op_bucket[0]),
    .op_tag     (op_tag[0]),
    .op_dir     (op_dir[0]),
    .op_stack   (op_stack[0]),
    .op_class   (op_class[0]),
    .op_window  (op_window[0]),
    .op_limit   (op_limit[0]),
    .op_idle    (op_idle[0]),
    .op_credit  (op_credit[0]),
    .now_window (now_window[0]),
    .res_valid  (bank_res_valid[0]),
    .res_data   (bank_res_data[0]),
    .res_tag    (bank_res_tag[0]),
    .res_credit (res_credit[0]),
    .sweep_done (sweep_done[0]),
    .scan_en    (scan_en),
    .scan_in    (front_scan_out),
    .scan_out   (bank_scan_out[0])
  );

  fpc_bank u_bank1 (
    .clk_core   (clk_core),
    .rst_core_n (bank_reset_n[1]),
    .op_valid   (op_valid[1]),
    .op_key     (op_key[1]),
    .op_bucket  (op_bucket[1]),
    .op_tag     (op_tag[1]),
    .op_dir     (op_dir[1]),
    .op_stack   (op_stack[1]),
    .op_class   (op_class[1]),
    .op_window  (op_window[1]),
    .op_limit   (op_limit[1]),
    .op_idle    (op_idle[1]),
    .op_credit  (op_credit[1]),
    .now_window (now_window[1]),
    .res_valid  (bank_res_valid[1]),
    .res_data   (bank_res_data[1]),
    .res_tag    (bank_res_tag[1]),
    .res_credit (res_credit[1]),
    .sweep_done (sweep_done[1]),
    .scan_en    (scan_en),
    .scan_in    (bank_scan_out[0]),
    .scan_out   (bank_scan_out[1])
  );

  fpc_bank u_bank2 (
    .clk_core   (clk_core),
    .rst_core_n (bank_reset_n[2]),
    .op_valid   (op_valid[2]),
    .op_key     (op_key[2]),
    .op_bucket  (op_bucket[2]),
    .op_tag     (op_tag[2]),
    .op_dir     (op_dir[2]),
    .op_stack   (op_stack[2]),
    .op_class   (op_class[2]),
    .op_window  (op_window[2]),
    .op_limit   (op_limit[2]),
    .op_idle    (op_idle[2]),
    .op_credit  (op_credit[2]),
    .now_window (now_window[2]),
    .res_valid  (bank_res_valid[2]),
    .res_data   (bank_res_data[2]),
    .res_tag    (bank_res_tag[2]),
    .res_credit (res_credit[2]),
    .sweep_done (sweep_done[2]),
    .scan_en    (scan_en),
    .scan_in    (bank_scan_out[1]),
    .scan_out   (bank_scan_out[2])
  );

  fpc_bank u_bank3 (
    .clk_core   (clk_core),
    .rst_core_n (bank_reset_n[3]),
    .op_valid   (op_valid[3]),
    .op_key     (op_key[3]),
    .op_bucket  (op_bucket[3]),
    .op_tag     (op_tag[3]),
    .op_dir     (op_dir[3]),
    .op_stack   (op_stack[3]),
    .op_class   (op_class[3]),
    .op_window  (op_window[3]),
    .op_limit   (op_limit[3]),
    .op_idle    (op_idle[3]),
    .op_credit  (op_credit[3]),
    .now_window (now_window[3]),
    .res_valid  (bank_res_valid[3]),
    .res_data   (bank_res_data[3]),
    .res_tag    (bank_res_tag[3]),
    .res_credit (res_credit[3]),
    .sweep_done (sweep_done[3]),
    .scan_en    (scan_en),
    .scan_in    (bank_scan_out[2]),
    .scan_out   (bank_scan_out[3])
  );

  // RESULT BUFFERS
  for (genvar b = 0; b < BANKS; b++) begin : g_result
    fpc_top_result_buffer u_result_buffer (
      .clk_core    (clk_core),
      .reset_n     (core_reset_n),
      .bank_number (BANK_BITS'(b)),
      .res_valid   (bank_res_valid[b]),
      .res_data    (bank_res_data[b]),
      .res_tag     (bank_res_tag[b]),
      .res_credit  (res_credit[b]),
      .head_valid  (buffer_valid[b]),
      .head_data   (buffer_data[b]),
      .head_tag    (buffer_tag[b]),
      .head_pop    (buffer_pop[b])
    );
  end

  // REORDER AND RESULT PORT
  fpc_top_reorder u_reorder (
    .clk_core       (clk_core),
    .reset_n        (core_reset_n),
    .head_valid     (buffer_valid),
    .head_data      (buffer_data),
    .head_tag       (buffer_tag),
    .head_pop       (buffer_pop),
    .unparsed_valid (unparsed_valid),
    .unparsed_tag   (unparsed_tag),
    .tag_retire     (tag_retire),
    .out_valid      (out_valid),
    .out_data       (res_data),
    .out_ready      (res_ready)
  );

  assign res_valid = out_valid & core_reset_n;
  assign result_transfer = out_valid & res_ready;

  // REGISTERS
  fpc_top_reg_port u_reg_port (
    .clk_reg         (clk_reg),
    .reset_n         (reg_reset_n),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .request         (request),
    .request_we      (request_we),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .acknowledge     (acknowledge),
    .read_data       (read_data)
  );

  fpc_top_regs u_regs (
    .clk_core          (clk_core),
    .reset_n           (core_reset_n),
    .access_enable     (accept_en),
    .request           (request),
    .request_we        (request_we),
    .request_address   (request_address),
    .request_wdata     (request_wdata),
    .acknowledge       (acknowledge),
    .read_data         (read_data),
    .result_transfer   (result_transfer),
    .result_verdict    (res_data[RES_VERDICT_MSB:RES_VERDICT_LSB]),
    .result_over_limit (res_data[RES_OVER_LIMIT]),
    .window_shift      (window_shift),
    .idle_windows      (idle_windows),
    .limits            (limits)
  );

  // SCAN
  assign scan_out = {1'b0, bank_scan_out[BANKS-1]};

endmodule
