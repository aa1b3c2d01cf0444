`timescale 1ns/1ps

module fpc_tb;
  import fpc_pkg::*;
  import fpc_tb_pkg::*;

  localparam logic [31:0] ID_VALUE = 32'h4650_4331;
  localparam int SWEEP_CYCLES = 256;
  localparam int MAX_ERRORS = 8;
  localparam int MAX_FLOWS = 1400;
  localparam int VECTOR_RECORDS = 4096;
  localparam int LATENCY_BOUND = 26;
  localparam real THROUGHPUT_BOUND = 0.99;
  localparam int IDLE_LATENCY = 20;
  localparam int UNPARSED_LATENCY = 12;
  localparam int HELD_HEADERS_MIN = 73;
  localparam int HELD_HEADERS_MAX = 78;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_WINDOW_SHIFT = 8'h01;
  localparam logic [7:0] ADDR_IDLE_WINDOWS = 8'h02;
  localparam logic [7:0] ADDR_LIMIT0 = 8'h08;
  localparam logic [7:0] ADDR_RESULTS_OUT = 8'h10;
  localparam logic [7:0] ADDR_UNPARSED_OUT = 8'h11;
  localparam logic [7:0] ADDR_FULL_OUT = 8'h12;
  localparam logic [7:0] ADDR_OVER_LIMIT_OUT = 8'h13;

  // PORTS
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic scan_mode = 1'b0;
  logic hdr_valid = 1'b0;
  logic hdr_ready;
  logic [HDR_BITS-1:0] hdr_data = '0;
  logic [LENGTH_BITS-1:0] hdr_length = '0;
  logic hdr_dir = 1'b0;
  logic [TIME_BITS-1:0] hdr_timestamp = '0;
  logic res_valid;
  logic [RESULT_BITS-1:0] res_data;
  logic res_ready = 1'b0;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [8:0] scan_out;

  fpc_top dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_reg(clk_reg),
    .rst_reg_n(rst_reg_n),
    .hdr_valid(hdr_valid),
    .hdr_ready(hdr_ready),
    .hdr_data(hdr_data),
    .hdr_length(hdr_length),
    .hdr_dir(hdr_dir),
    .hdr_timestamp(hdr_timestamp),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_ready(res_ready),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0),
    .scan_mode(scan_mode),
    .scan_in(9'h0),
    .scan_out(scan_out)
  );

  // BENCH STATE
  typedef struct packed {
    logic [1:0] valid;
    logic [2*KEY_BITS-1:0] key;
    logic [4*STACK_BITS-1:0] stack;
    logic [2*WINDOW_BITS-1:0] start;
    logic [2*COUNT_BITS-1:0] count;
  } bucket_state_t;

  string test_name = "";
  real core_period_ns = 0.833;
  real reg_period_ns = 4.0;
  longint cycle = 0;
  realtime last_core_edge = 0.0;
  int error_count = 0;
  string first_error = "";
  bit monitor_on = 1'b0;

  // driver
  item_t send_queue [$];
  item_t offer;
  bit offer_active = 1'b0;
  bit offer_taken = 1'b0;
  int idle_cycles = 0;
  logic [31:0] time_offset = 32'h00da_c000;    // window 14,000 at the reset shift, where the scrub's age range wraps
  int ready_mode = 0;            // 0 high, 1 random, 2 low
  int ready_percent = 100;

  // result checking
  expect_t expect_queue [$];
  int serial = 0;
  longint headers_accepted = 0;
  longint results_taken = 0;
  bit result_waiting = 1'b0;
  logic [RESULT_BITS-1:0] waiting_word = '0;
  bit result_log_on = 1'b0;
  logic [RESULT_BITS-1:0] result_log [$];
  int latency_max = 0;
  int latency_min = 1000000;
  int latency_probes = 0;
  int verdict_count [4] = '{0, 0, 0, 0};
  bit bound_on = 1'b0;           // every result held to the latency bound
  int bound_results = 0;
  int bound_over = 0;
  int bound_worst = 0;
  longint bound_worst_cycle = 0;
  int saturated_results = 0;
  logic [31:0] last_timestamp = '0;

  // Headers not yet answered, with the bucket that each met, in case a window setting is written before its dispatch
  item_t met_item [int];
  logic [31:0] met_time [int];
  bucket_state_t met_state [int];

  // result counters as the registers should hold them
  logic [31:0] count_results = '0;
  logic [31:0] count_unparsed = '0;
  logic [31:0] count_full = '0;
  logic [31:0] count_over = '0;

  // core reset tracking
  bit core_in_reset = 1'b1;
  bit sweep_wait = 1'b1;
  longint release_cycle = 0;
  longint sweep_end_cycle = 0;
  int sweep_end_transfers = 0;

  // table model
  bit table_valid [BANKS][BUCKETS][2];
  logic [KEY_BITS-1:0] table_key [BANKS][BUCKETS][2];
  logic [STACK_BITS-1:0] table_stack [BANKS][BUCKETS][2][2];
  logic [WINDOW_BITS-1:0] table_start [BANKS][BUCKETS][2];
  logic [COUNT_BITS-1:0] table_count [BANKS][BUCKETS][2];

  // configuration model
  logic [31:0] config_value [256];
  logic [31:0] config_other [256];   // second possible value while a write's outcome is open
  bit config_open [256];
  bit write_pending = 1'b0;
  bit write_acked = 1'b0;
  bit write_lossy = 1'b0;
  realtime write_ack_time = 0.0;
  logic [7:0] write_address = '0;
  logic [31:0] write_data = '0;
  bit shift_write_busy = 1'b0;

  // register port
  reg_request_t agent_requests [$];
  reg_request_t agent_request;
  int agent_issued = 0;
  int agent_done = 0;
  logic [31:0] agent_value = '0;
  bit agent_aborted = 1'b0;
  bit reg_abort = 1'b0;
  bit read_in_flight = 1'b0;
  bit read_reset_seen = 1'b0;
  logic [7:0] read_address = '0;
  logic [31:0] read_allowed [4];
  logic [31:0] read_low = '0;
  bit handshake_prev_req = 1'b0;
  bit handshake_prev_ack = 1'b0;
  logic [31:0] handshake_prev_rdata = '0;
  int handshake_skip = 2;

  // buckets taken by directed cases, indexed by {bucket, bank}
  int bucket_claims [BANKS * BUCKETS];

  // flows
  spec_t flow_spec [MAX_FLOWS][2];
  item_t flow_item [MAX_FLOWS][2];
  bit flow_good [MAX_FLOWS];
  int flow_count = 0;

  // directed lengths and ready patterns
  int truncations [$] = '{0, 1, 12, 13, 14, 15, 17, 18, 19, 21, 22, 25, 26, 27, 29, 35, 45, 49, 53, 60, 61};
  int truncations6 [$] = '{16, 18, 19, 20, 50, 57, 60, 70, 75};
  int ready_percents [$] = '{10, 50, 90, 30, 70};

  // vectors
  logic [1087:0] vector_headers [0:VECTOR_RECORDS];
  logic [63:0] vector_results [0:VECTOR_RECORDS];

  // ERRORS AND VERDICT
  function automatic void fail(string message);
    error_count++;
    if (error_count == 1) first_error = message;
    $display("ERROR at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
    if (error_count >= MAX_ERRORS) begin
      $display("BENCH FAIL %s", first_error);
      $finish;
    end
  endfunction

  task automatic finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s (%0d errors)", first_error, error_count);
    end
    $finish;
  endtask

  // CLOCKS
  initial begin
    int total_ps;
    real high_ns;
    real low_ns;
    if ($value$plusargs("period_ns=%f", core_period_ns)) begin
    end
    total_ps = $rtoi(core_period_ns * 1000.0 + 0.5);
    high_ns = (total_ps / 2) / 1000.0;
    low_ns = (total_ps - total_ps / 2) / 1000.0;
    forever begin
      #(low_ns);
      clk_core = 1'b1;
      #(high_ns);
      clk_core = 1'b0;
    end
  end

  // Register clock runs with a phase offset that is no multiple of the core period
  initial begin
    #1.317;
    forever begin
      clk_reg = 1'b1;
      #(reg_period_ns / 2.0);
      clk_reg = 1'b0;
      #(reg_period_ns / 2.0);
    end
  end

  // HEADER DRIVER
  always @(negedge clk_core) begin
    if (offer_taken) begin
      offer_active = 1'b0;
      offer_taken = 1'b0;
      idle_cycles = 0;
    end
    if (!offer_active && send_queue.size() > 0) begin
      if (idle_cycles >= send_queue[0].gap) begin
        offer = send_queue.pop_front();
        offer_active = 1'b1;
      end
    end
    if (!offer_active) idle_cycles++;
    hdr_valid = offer_active;
    if (offer_active) begin
      hdr_data = offer.data;
      hdr_length = offer.length[LENGTH_BITS-1:0];
      hdr_dir = offer.dir;
      hdr_timestamp = offer.explicit_time ? offer.timestamp : 32'(cycle + 1) + time_offset;
    end
    case (ready_mode)
      0: res_ready = 1'b1;
      1: res_ready = $urandom_range(0, 99) < ready_percent;
      default: res_ready = 1'b0;
    endcase
  end

  // CORE MONITOR
  always @(posedge clk_core) begin
    cycle++;
    last_core_edge = $realtime;
    if (monitor_on) begin
      if (!rst_core_n) begin
        if (hdr_ready) fail("hdr_ready high while rst_core_n is asserted");
        if (res_valid) fail("res_valid high while rst_core_n is asserted");
      end else begin
        if (core_in_reset) begin
          core_in_reset = 1'b0;
          release_cycle = cycle;
        end
        if (sweep_wait) begin
          if (hdr_ready && cycle - release_cycle < SWEEP_CYCLES) begin
            fail($sformatf("hdr_ready high %0d cycles after the core reset release, before a 256-cycle sweep", cycle - release_cycle));
          end
          if (hdr_ready) begin
            sweep_wait = 1'b0;
            sweep_end_cycle = cycle;
            if (hdr_valid) sweep_end_transfers++;
          end else if (cycle - release_cycle > 600) begin
            fail("hdr_ready still low 600 cycles after the core reset release");
            sweep_wait = 1'b0;
          end
        end
      end

      // result port
      if (result_waiting) begin
        if (!res_valid) fail("res_valid fell without a transfer");
        else if (res_data !== waiting_word) fail("res_data changed while res_valid was high and res_ready low");
      end
      if (res_valid && res_ready) take_result();
      result_waiting = res_valid && !res_ready;
      waiting_word = res_data;

      // header port
      if (hdr_valid && hdr_ready) accept_header();
    end
  end

  always @(negedge rst_core_n) begin
    core_reset_model();
    #0.001;
    if (monitor_on && hdr_ready !== 1'b0) fail("hdr_ready did not fall at once with rst_core_n");
    if (monitor_on && res_valid !== 1'b0) fail("res_valid did not fall at once with rst_core_n");
  end

  // SCOREBOARD
  function automatic void table_clear();
    for (int b = 0; b < BANKS; b++) begin
      for (int k = 0; k < BUCKETS; k++) begin
        table_valid[b][k][0] = 1'b0;
        table_valid[b][k][1] = 1'b0;
      end
    end
  endfunction

  // Every bucket is visited by the scrub within 65,536 cycles, so after such a wait every way of at least 12,288 windows is gone
  function automatic void table_scrub(logic [WINDOW_BITS-1:0] now_window);
    logic [WINDOW_BITS-1:0] difference;
    for (int b = 0; b < BANKS; b++) begin
      for (int k = 0; k < BUCKETS; k++) begin
        for (int w = 0; w < 2; w++) begin
          difference = now_window - table_start[b][k][w];
          if (table_valid[b][k][w] && difference >= 15'd12288 && difference < 15'd16384) table_valid[b][k][w] = 1'b0;
        end
      end
    end
  endfunction

  function automatic logic [31:0] config_default(logic [7:0] address);
    if (address == ADDR_WINDOW_SHIFT) return 32'd5;
    if (address == ADDR_IDLE_WINDOWS) return 32'd64;
    if (address >= ADDR_LIMIT0 && address < ADDR_LIMIT0 + 8) return 32'hffff;
    return 32'h0;
  endfunction

  function automatic logic [31:0] config_mask(logic [7:0] address);
    if (address == ADDR_WINDOW_SHIFT) return 32'hf;
    if (address == ADDR_IDLE_WINDOWS) return 32'h1fff;
    if (address >= ADDR_LIMIT0 && address < ADDR_LIMIT0 + 8) return 32'hffff;
    return 32'h0;
  endfunction

  // codes above 12 are stored as 12
  function automatic logic [31:0] config_stored(logic [7:0] address, logic [31:0] data);
    logic [31:0] value;
    value = data & config_mask(address);
    if (address == ADDR_WINDOW_SHIFT && value > 32'd12) value = 32'd12;
    return value;
  endfunction

  function automatic bit config_writable(logic [7:0] address);
    return config_mask(address) != 32'h0;
  endfunction

  function automatic void config_reset();
    for (int a = 0; a < 256; a++) begin
      config_value[a] = config_default(8'(a));
      config_other[a] = config_default(8'(a));
      config_open[a] = 1'b0;
    end
  endfunction

  function automatic void config_settle(realtime now);
    if (write_pending && write_acked && write_ack_time < now && !write_lossy) begin
      config_value[write_address] = config_stored(write_address, write_data);
      config_open[write_address] = 1'b0;
      write_pending = 1'b0;
    end
  endfunction

  function automatic void core_reset_model();
    table_clear();
    expect_queue.delete();
    met_item.delete();
    met_time.delete();
    met_state.delete();
    result_waiting = 1'b0;
    count_results = '0;
    count_unparsed = '0;
    count_full = '0;
    count_over = '0;
    core_in_reset = 1'b1;
    sweep_wait = 1'b1;
    if (read_in_flight) begin
      read_reset_seen = 1'b1;
      read_allowed[2] = config_default(read_address);
      read_allowed[3] = config_default(read_address);
    end
    config_reset();
    if (write_pending && config_writable(write_address)) begin
      write_lossy = 1'b1;
      config_other[write_address] = config_stored(write_address, write_data);
      config_open[write_address] = 1'b1;
    end
  endfunction

  function automatic bucket_state_t bucket_state(int b, int k);
    bucket_state_t state;
    for (int w = 0; w < 2; w++) begin
      state.valid[w] = table_valid[b][k][w];
      state.key[KEY_BITS * w +: KEY_BITS] = table_key[b][k][w];
      state.stack[STACK_BITS * (2 * w) +: STACK_BITS] = table_stack[b][k][w][0];
      state.stack[STACK_BITS * (2 * w + 1) +: STACK_BITS] = table_stack[b][k][w][1];
      state.start[WINDOW_BITS * w +: WINDOW_BITS] = table_start[b][k][w];
      state.count[COUNT_BITS * w +: COUNT_BITS] = table_count[b][k][w];
    end
    return state;
  endfunction

  function automatic void bucket_restore(int b, int k, bucket_state_t state);
    for (int w = 0; w < 2; w++) begin
      table_valid[b][k][w] = state.valid[w];
      table_key[b][k][w] = state.key[KEY_BITS * w +: KEY_BITS];
      table_stack[b][k][w][0] = state.stack[STACK_BITS * (2 * w) +: STACK_BITS];
      table_stack[b][k][w][1] = state.stack[STACK_BITS * (2 * w + 1) +: STACK_BITS];
      table_start[b][k][w] = state.start[WINDOW_BITS * w +: WINDOW_BITS];
      table_count[b][k][w] = state.count[COUNT_BITS * w +: COUNT_BITS];
    end
  endfunction

  function automatic void table_rules(input item_t item, input logic [31:0] timestamp, input logic [3:0] shift_code,
                                      input logic [12:0] idle, output logic [RESULT_BITS-1:0] word,
                                      output logic [RESULT_BITS-1:0] mask, output logic [15:0] count);
    int b;
    int k;
    int way;
    int shift;
    logic [15:0] limit;
    logic [15:0] other_limit;
    logic [WINDOW_BITS-1:0] window;
    logic [WINDOW_BITS-1:0] difference [2];
    logic [WINDOW_BITS-1:0] age [2];
    bit live [2];
    bit match [2];
    bit later;
    bit over_limit;
    bit over_other;
    bit learned;
    bit restart;
    logic [STACK_BITS-1:0] opposite;
    logic [2:0] traffic_class;

    mask = '1;
    count = 16'd0;
    b = int'(item.bank);
    k = int'(item.bucket);
    traffic_class = item.parse.traffic_class;
    shift = int'(shift_code) + SHIFT_BASE;
    limit = config_value[ADDR_LIMIT0 + 8'(traffic_class)][15:0];
    other_limit = config_open[ADDR_LIMIT0 + 8'(traffic_class)] ? config_other[ADDR_LIMIT0 + 8'(traffic_class)][15:0] : limit;
    window = WINDOW_BITS'(timestamp >> shift);

    for (int w = 0; w < 2; w++) begin
      difference[w] = window - table_start[b][k][w];
      age[w] = (difference[w] < 15'd16384) ? difference[w] : 15'd0;
      live[w] = table_valid[b][k][w] && ({2'b00, age[w]} <= {4'h0, idle});
      match[w] = live[w] && table_key[b][k][w] == item.parse.key;
    end

    if (match[0] || match[1]) begin
      way = match[0] ? 0 : 1;
      later = difference[way] >= 15'd1 && difference[way] < 15'd16384;
      learned = table_stack[b][k][way][item.dir][43:40] == DEPTH_UNSEEN;
      opposite = table_stack[b][k][way][!item.dir];
      if (later) begin
        table_start[b][k][way] = window;
        table_count[b][k][way] = 16'd1;
        restart = 1'b1;
      end else begin
        if (table_count[b][k][way] != 16'hffff) table_count[b][k][way] = table_count[b][k][way] + 16'd1;
        restart = 1'b0;
      end
      count = table_count[b][k][way];
      table_stack[b][k][way][item.dir] = item.parse.stack;
      over_limit = count > limit;
      over_other = count > other_limit;
      word = result_word(VERDICT_MATCH, over_limit, count == 16'hffff, restart, item.parse.ipv6, learned,
                         item.dir, way[0], item.bank, traffic_class, opposite);
    end else if (!live[0] || !live[1]) begin
      way = !live[0] ? 0 : 1;
      table_valid[b][k][way] = 1'b1;
      table_key[b][k][way] = item.parse.key;
      table_stack[b][k][way][item.dir] = item.parse.stack;
      table_stack[b][k][way][!item.dir] = STACK_UNSEEN;
      table_start[b][k][way] = window;
      table_count[b][k][way] = 16'd1;
      count = 16'd1;
      over_limit = 16'd1 > limit;
      over_other = 16'd1 > other_limit;
      word = result_word(VERDICT_NEW, over_limit, 1'b0, 1'b1, item.parse.ipv6, 1'b1,
                         item.dir, way[0], item.bank, traffic_class, STACK_UNSEEN);
    end else begin
      over_limit = 1'b0;
      over_other = 1'b0;
      word = result_word(VERDICT_FULL, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0,
                         item.dir, 1'b0, item.bank, traffic_class, STACK_UNSEEN);
    end

    // A limit write in flight leaves over_limit free
    if (over_limit != over_other) mask[RES_OVER_LIMIT] = 1'b0;
  endfunction

  // A header transferred while a window setting is being written may use either value. Both are predicted, and the
  // fields on which they differ are left free, but the case must be built so that both give one verdict and way.
  function automatic void predict(input item_t item, input logic [31:0] timestamp,
                                  output logic [RESULT_BITS-1:0] word, output logic [RESULT_BITS-1:0] mask,
                                  output logic [15:0] count);
    logic [3:0] shift_old;
    logic [3:0] shift_new;
    logic [12:0] idle_old;
    logic [12:0] idle_new;
    logic [RESULT_BITS-1:0] old_word;
    logic [RESULT_BITS-1:0] old_mask;
    logic [15:0] old_count;
    bucket_state_t original;

    mask = '1;
    count = 16'd0;
    if (!item.parse.parsed) begin
      word = RESULT_UNPARSED;
      return;
    end

    shift_old = config_value[ADDR_WINDOW_SHIFT][3:0];
    idle_old = config_value[ADDR_IDLE_WINDOWS][12:0];
    shift_new = config_open[ADDR_WINDOW_SHIFT] ? config_other[ADDR_WINDOW_SHIFT][3:0] : shift_old;
    idle_new = config_open[ADDR_IDLE_WINDOWS] ? config_other[ADDR_IDLE_WINDOWS][12:0] : idle_old;
    if (shift_new == shift_old && idle_new == idle_old) begin
      table_rules(item, timestamp, shift_old, idle_old, word, mask, count);
      return;
    end

    // old value on a copy of the bucket
    original = bucket_state(int'(item.bank), int'(item.bucket));
    table_rules(item, timestamp, shift_old, idle_old, old_word, old_mask, old_count);
    bucket_restore(int'(item.bank), int'(item.bucket), original);

    // new value, which the table keeps
    table_rules(item, timestamp, shift_new, idle_new, word, mask, count);
    if (word[RES_VERDICT_MSB:RES_VERDICT_LSB] != old_word[RES_VERDICT_MSB:RES_VERDICT_LSB] || word[RES_WAY] != old_word[RES_WAY]) begin
      fail($sformatf("bench: '%s' gets %s with the old window setting and %s with the new one", item.name,
                     describe_result(old_word), describe_result(word)));
    end
    mask = mask & old_mask & ~(word ^ old_word);
  endfunction

  function automatic void accept_header();
    expect_t entry;
    logic [RESULT_BITS-1:0] word;
    logic [RESULT_BITS-1:0] mask;
    logic [15:0] count;
    offer_taken = 1'b1;
    headers_accepted++;
    config_settle($realtime);
    last_timestamp = hdr_timestamp;
    if (offer.parse.parsed) begin
      met_item[serial] = offer;
      met_time[serial] = hdr_timestamp;
      met_state[serial] = bucket_state(int'(offer.bank), int'(offer.bucket));
    end
    predict(offer, hdr_timestamp, word, mask, count);
    if (offer.intent >= 0 && word[1:0] != 2'(offer.intent)) begin
      fail($sformatf("bench: case '%s' was built for %s but the scoreboard predicts %s",
                     offer.name, verdict_name(2'(offer.intent)), verdict_name(word[1:0])));
    end
    if (offer.file_check) begin
      if ((word ^ offer.file_result) & mask) begin
        fail($sformatf("vectors: bench scoreboard and model file differ at record %s: file %016h (%s), bench %016h (%s)",
                       offer.name, offer.file_result, describe_result(offer.file_result), word, describe_result(word)));
      end
      word = offer.file_result;
      mask = '1;
    end
    entry.word = word;
    entry.mask = mask;
    entry.accept_cycle = cycle;
    entry.serial = serial;
    entry.probe = offer.probe;
    entry.exact_latency = offer.exact_latency;
    entry.name = offer.name;
    entry.counted = word[1:0] == VERDICT_NEW || word[1:0] == VERDICT_MATCH;
    entry.traffic_class = offer.parse.traffic_class;
    entry.count = count;
    serial++;
    expect_queue.push_back(entry);
  endfunction

  function automatic void take_result();
    expect_t entry;
    int latency;
    if (expect_queue.size() == 0) begin
      fail($sformatf("result %016h (%s) with no header outstanding", res_data, describe_result(res_data)));
      return;
    end
    entry = expect_queue.pop_front();
    if (met_item.exists(entry.serial)) begin
      met_item.delete(entry.serial);
      met_time.delete(entry.serial);
      met_state.delete(entry.serial);
    end
    results_taken++;
    if (result_log_on) result_log.push_back(res_data);
    if ((res_data ^ entry.word) & entry.mask) begin
      fail($sformatf("result of header %0d (%s, transferred at cycle %0d): expected %016h (%s), seen %016h (%s)",
                     entry.serial, entry.name, entry.accept_cycle, entry.word, describe_result(entry.word),
                     res_data, describe_result(res_data)));
    end
    count_results++;
    verdict_count[res_data[1:0]]++;
    if (res_data[1:0] == VERDICT_UNPARSED) count_unparsed++;
    if (res_data[1:0] == VERDICT_FULL) count_full++;
    if (res_data[RES_OVER_LIMIT]) count_over++;
    if (res_data[RES_SATURATED]) saturated_results++;
    latency = int'(cycle - entry.accept_cycle);
    if (entry.exact_latency > 0 && latency != entry.exact_latency) begin
      fail($sformatf("result of header %0d (%s) took %0d cycles, expected %0d", entry.serial, entry.name, latency, entry.exact_latency));
    end
    if (bound_on) begin
      bound_results++;
      if (latency > LATENCY_BOUND) begin
        bound_over++;
        $display("latency: header %0d (%s), transferred at cycle %0d, took %0d cycles", entry.serial, entry.name,
                 entry.accept_cycle, latency);
      end
      if (latency > bound_worst) begin
        bound_worst = latency;
        bound_worst_cycle = entry.accept_cycle;
      end
    end
    if (entry.probe) begin
      latency_probes++;
      if (latency > latency_max) latency_max = latency;
      if (latency < latency_min) latency_min = latency;
    end
  endfunction

  // REGISTER PORT MONITOR
  always @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      handshake_skip = 2;
    end else if (handshake_skip > 0) begin
      handshake_skip--;
    end else if (monitor_on) begin
      if (reg_ack && !handshake_prev_ack && !handshake_prev_req) fail("reg_ack rose while reg_req was low");
      if (!reg_ack && handshake_prev_ack && handshake_prev_req) fail("reg_ack fell while reg_req was high");
      if (reg_ack && handshake_prev_ack && read_in_flight && reg_rdata !== handshake_prev_rdata) begin
        fail("reg_rdata changed while reg_ack was high");
      end
    end
    handshake_prev_req = reg_req;
    handshake_prev_ack = reg_ack;
    handshake_prev_rdata = reg_rdata;
  end

  always @(posedge reg_ack) begin
    if (write_pending && !write_acked) begin
      write_acked = 1'b1;
      write_ack_time = $realtime;
    end
  end

  always @(negedge rst_reg_n) begin
    reg_req = 1'b0;
    reg_abort = 1'b1;
    handshake_skip = 2;
  end

  // REGISTER ACCESS
  function automatic logic [31:0] counter_value(logic [7:0] address);
    case (address)
      ADDR_RESULTS_OUT: return count_results;
      ADDR_UNPARSED_OUT: return count_unparsed;
      ADDR_FULL_OUT: return count_full;
      ADDR_OVER_LIMIT_OUT: return count_over;
      default: return 32'h0;
    endcase
  endfunction

  function automatic bit is_counter(logic [7:0] address);
    return address >= ADDR_RESULTS_OUT && address <= ADDR_OVER_LIMIT_OUT;
  endfunction

  // The header is predicted again from the bucket it met, once with each value. Each header is taken alone, which is
  // exact only while no two outstanding headers share a bucket.
  function automatic void reopen_outstanding(int index, logic [7:0] address, logic [31:0] data);
    int serial;
    int b;
    int k;
    logic [3:0] shift_old;
    logic [3:0] shift_new;
    logic [12:0] idle_old;
    logic [12:0] idle_new;
    logic [31:0] stored;
    logic [RESULT_BITS-1:0] old_word;
    logic [RESULT_BITS-1:0] new_word;
    logic [RESULT_BITS-1:0] unused_mask;
    logic [15:0] unused_count;
    bucket_state_t live;

    serial = expect_queue[index].serial;
    b = int'(met_item[serial].bank);
    k = int'(met_item[serial].bucket);
    stored = config_stored(address, data);
    shift_old = config_value[ADDR_WINDOW_SHIFT][3:0];
    idle_old = config_value[ADDR_IDLE_WINDOWS][12:0];
    shift_new = (address == ADDR_WINDOW_SHIFT) ? stored[3:0] : shift_old;
    idle_new = (address == ADDR_IDLE_WINDOWS) ? stored[12:0] : idle_old;

    live = bucket_state(b, k);
    bucket_restore(b, k, met_state[serial]);
    table_rules(met_item[serial], met_time[serial], shift_old, idle_old, old_word, unused_mask, unused_count);
    bucket_restore(b, k, met_state[serial]);
    table_rules(met_item[serial], met_time[serial], shift_new, idle_new, new_word, unused_mask, unused_count);
    bucket_restore(b, k, live);

    if (old_word[RES_VERDICT_MSB:RES_VERDICT_LSB] != new_word[RES_VERDICT_MSB:RES_VERDICT_LSB] || old_word[RES_WAY] != new_word[RES_WAY]) begin
      fail($sformatf("bench: '%s', not yet answered, gets %s with the old window setting and %s with the new one",
                     met_item[serial].name, describe_result(old_word), describe_result(new_word)));
    end
    expect_queue[index].mask = expect_queue[index].mask & ~(old_word ^ new_word);
  endfunction

  function automatic void write_begin(logic [7:0] address, logic [31:0] data);
    write_pending = 1'b1;
    write_acked = 1'b0;
    write_address = address;
    write_data = data;
    write_lossy = core_in_reset || sweep_wait || !rst_core_n;
    if (config_writable(address)) begin
      config_other[address] = config_stored(address, data);
      config_open[address] = 1'b1;
    end

    // Window settings are sampled at dispatch too
    if (address == ADDR_WINDOW_SHIFT || address == ADDR_IDLE_WINDOWS) begin
      foreach (expect_queue[i]) begin
        if (met_item.exists(expect_queue[i].serial)) reopen_outstanding(i, address, data);
      end
    end

    // Limits are sampled at dispatch, so a header not yet dispatched may see either value
    if (address >= ADDR_LIMIT0 && address < ADDR_LIMIT0 + 8) begin
      foreach (expect_queue[i]) begin
        if (expect_queue[i].counted && ADDR_LIMIT0 + 8'(expect_queue[i].traffic_class) == address &&
            ((expect_queue[i].count > config_value[address][15:0]) != (expect_queue[i].count > data[15:0]))) begin
          expect_queue[i].mask[RES_OVER_LIMIT] = 1'b0;
        end
      end
    end
  endfunction

  function automatic void write_end();
    if (write_pending && !write_lossy) begin
      config_value[write_address] = config_stored(write_address, write_data);
      config_open[write_address] = 1'b0;
    end
    write_pending = 1'b0;
    write_lossy = 1'b0;
  endfunction

  // An interrupted write leaves either value until it is read back
  function automatic void write_abandon();
    write_pending = 1'b0;
    write_lossy = 1'b0;
  endfunction

  function automatic void read_begin(logic [7:0] address);
    read_in_flight = 1'b1;
    read_reset_seen = 1'b0;
    read_address = address;
    read_low = counter_value(address);
    read_allowed[0] = config_value[address];
    read_allowed[1] = config_open[address] ? config_other[address] : config_value[address];
    read_allowed[2] = read_allowed[0];
    read_allowed[3] = read_allowed[1];
  endfunction

  function automatic void read_end(logic [7:0] address, logic [31:0] data);
    logic [31:0] high;
    bit allowed;
    read_in_flight = 1'b0;
    if (address == ADDR_ID) begin
      if (data !== ID_VALUE) fail($sformatf("register ID read %08h, expected %08h", data, ID_VALUE));
    end else if (is_counter(address)) begin
      high = counter_value(address);
      if (read_reset_seen) begin
        if (data > read_low && data > high) fail($sformatf("counter %02h read %0d across a core reset, above %0d", address, data, read_low));
      end else if (data < read_low || data > high) begin
        fail($sformatf("counter %02h read %0d, expected %0d to %0d", address, data, read_low, high));
      end
    end else if (config_writable(address)) begin
      allowed = 1'b0;
      for (int i = 0; i < 4; i++) if (data === read_allowed[i]) allowed = 1'b1;
      if (config_open[address] && (data === config_value[address] || data === config_other[address])) allowed = 1'b1;
      if (!allowed) begin
        fail($sformatf("register %02h read %08h, expected %08h or %08h", address, data, read_allowed[0], read_allowed[1]));
      end
      if (config_open[address] && !write_pending && !read_reset_seen) begin
        config_value[address] = data;
        config_open[address] = 1'b0;
      end
    end else if (data !== 32'h0) begin
      fail($sformatf("unused register %02h read %08h, expected 0", address, data));
    end
  endfunction

  task automatic register_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data, output bit aborted);
    int waited;
    int hold;
    aborted = 1'b0;
    read_data = '0;

    // idle port
    waited = 0;
    while (reg_ack !== 1'b0 || !rst_reg_n) begin
      @(negedge clk_reg);
      waited++;
      if (waited > 5000) begin
        fail("reg_ack stayed high with no request");
        return;
      end
    end

    // request
    reg_abort = 1'b0;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    if (write) write_begin(address, data);
    else read_begin(address);
    reg_req = 1'b1;

    // acknowledge
    waited = 0;
    forever begin
      @(negedge clk_reg);
      if (reg_abort) break;
      if (reg_ack) break;
      waited++;
      if (waited > 5000) begin
        fail($sformatf("reg_ack did not rise for the %s of register %02h", write ? "write" : "read", address));
        reg_req = 1'b0;
        read_in_flight = 1'b0;
        write_abandon();
        return;
      end
    end
    if (!reg_abort) begin
      read_data = reg_rdata;
      hold = $urandom_range(0, 2);
      repeat (hold) begin
        @(negedge clk_reg);
        if (!reg_abort && !reg_ack) fail("reg_ack fell while reg_req was high");
      end
    end

    // release
    reg_req = 1'b0;
    waited = 0;
    while (!reg_abort && reg_ack) begin
      @(negedge clk_reg);
      waited++;
      if (waited > 5000) begin
        fail("reg_ack did not fall after reg_req fell");
        break;
      end
    end
    if (reg_abort) begin
      aborted = 1'b1;
      read_in_flight = 1'b0;
      write_abandon();
      return;
    end
    if (write) write_end();
    else read_end(address, read_data);
  endtask

  // One process runs every handshake, so the long access task is built once
  initial begin
    logic [31:0] value;
    bit aborted;
    forever begin
      @(negedge clk_reg);
      if (agent_requests.size() > 0) begin
        agent_request = agent_requests.pop_front();
        register_access(agent_request.write, agent_request.address, agent_request.data, value, aborted);
        agent_value = value;
        agent_aborted = aborted;
        agent_done++;
      end
    end
  end

  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] value, output bit aborted);
    int ticket;
    agent_requests.push_back('{write, address, data});
    agent_issued++;
    ticket = agent_issued;
    while (agent_done < ticket) @(posedge clk_reg);
    value = agent_value;
    aborted = agent_aborted;
  endtask

  task automatic reg_write(logic [7:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit aborted;
    reg_access(1'b1, address, data, unused, aborted);
    if (aborted) fail($sformatf("bench: write of register %02h aborted", address));
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    bit aborted;
    reg_access(1'b0, address, 32'h0, data, aborted);
    if (aborted) fail($sformatf("bench: read of register %02h aborted", address));
  endtask

  task automatic reg_read_expect(logic [7:0] address, logic [31:0] expected);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected) fail($sformatf("register %02h read %08h, expected %08h", address, data, expected));
  endtask

  // ITEMS AND FLOWS

  // Directed flows each get a bucket of their own, so that their verdicts hold for any seed
  function automatic bit bucket_free(spec_t s);
    logic [31:0] crc;
    crc = crc_bytewise(spec_key(s));
    return bucket_claims[crc[9:0]] == 0;
  endfunction

  function automatic void claim_bucket(spec_t s);
    logic [31:0] crc;
    crc = crc_bytewise(spec_key(s));
    bucket_claims[crc[9:0]]++;
  endfunction

  function automatic spec_t unique_bank_flow(int traffic_class, int bank);
    spec_t s;
    logic [31:0] crc;
    forever begin
      s = class_flow(traffic_class);
      crc = crc_bytewise(spec_key(s));
      if (crc[1:0] == 2'(bank) && bucket_free(s)) break;
    end
    claim_bucket(s);
    return s;
  endfunction

  function automatic spec_t unique_class_flow(int traffic_class);
    spec_t s;
    s = class_flow(traffic_class);
    while (!bucket_free(s)) s = class_flow(traffic_class);
    claim_bucket(s);
    return s;
  endfunction

  // Item as the construction says it must parse
  function automatic item_t make_checked_item(spec_t s, bit dir, bit good, string name);
    item_t item;
    string problem;
    item = make_item(s, dir, name);
    problem = item_problem(item, s, good);
    if (problem != "") fail(problem);
    return item;
  endfunction

  // Exact length, padded to 60 bytes when shorter
  function automatic item_t flow_item_of(inout spec_t s, input bit dir, input bit good, input string name);
    item_t item;
    item = make_checked_item(s, dir, good, name);
    if (good && item.length < 60) begin
      s.frame_mode = FRAME_PAD60;
      item = make_checked_item(s, dir, good, name);
    end
    return item;
  endfunction

  function automatic void make_flows(int count, int bad_percent);
    spec_t forward;
    spec_t backward;
    bit good;
    flow_count = count;
    for (int f = 0; f < count; f++) begin
      good = $urandom_range(0, 99) >= bad_percent;
      random_flow(good, forward, backward);
      flow_good[f] = good;
      flow_item[f][0] = flow_item_of(forward, 1'b0, good, $sformatf("flow %0d dir 0", f));
      flow_item[f][1] = flow_item_of(backward, 1'b1, good, $sformatf("flow %0d dir 1", f));
      flow_spec[f][0] = forward;
      flow_spec[f][1] = backward;
    end
  endfunction

  // SENDING
  task automatic send(item_t item, int gap = 0, int intent = -1);
    send_queue.push_back(with_gap(item, gap, intent));
  endtask

  task automatic send_at(item_t item, logic [31:0] timestamp, int gap = 0, int intent = -1);
    send_queue.push_back(with_time(item, timestamp, gap, intent));
  endtask

  task automatic queue_random(int count, int gap_max, int gap_zero_percent, bit probes = 1'b0);
    item_t item;
    int f;
    for (int i = 0; i < count; i++) begin
      f = $urandom_range(0, flow_count - 1);
      item = flow_item[f][$urandom_range(0, 1)];
      item.data = scramble_tail(item.data, item.length);
      item.gap = ($urandom_range(0, 99) < gap_zero_percent) ? 0 : $urandom_range(0, gap_max);
      item.probe = probes;
      send_queue.push_back(item);
    end
  endtask

  task automatic wait_sent(int limit_cycles = 200000);
    int waited;
    waited = 0;
    while (send_queue.size() > 0 || offer_active) begin
      @(posedge clk_core);
      waited++;
      if (waited > limit_cycles) begin
        fail($sformatf("headers not taken: %0d still queued, hdr_ready=%0d", send_queue.size(), hdr_ready));
        send_queue.delete();
        break;
      end
    end
  endtask

  task automatic drain(int limit_cycles = 20000);
    int waited;
    wait_sent();
    waited = 0;
    while (expect_queue.size() > 0) begin
      @(posedge clk_core);
      waited++;
      if (waited > limit_cycles) begin
        fail($sformatf("%0d results missing, next is header %0d (%s)", expect_queue.size(),
                       expect_queue[0].serial, expect_queue[0].name));
        expect_queue.delete();
        break;
      end
    end
    repeat (30) @(posedge clk_core);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  function automatic logic [31:0] next_time();
    return 32'(cycle + 1) + time_offset;
  endfunction

  task automatic wait_for_sweep();
    int waited;
    waited = 0;
    while (sweep_wait || !rst_core_n) begin
      @(posedge clk_core);
      waited++;
      if (waited > 2000) begin
        fail("the core did not leave reset");
        break;
      end
    end
  endtask

  // Counters read back when nothing is in flight
  task automatic check_counters();
    reg_read_expect(ADDR_RESULTS_OUT, count_results);
    reg_read_expect(ADDR_UNPARSED_OUT, count_unparsed);
    reg_read_expect(ADDR_FULL_OUT, count_full);
    reg_read_expect(ADDR_OVER_LIMIT_OUT, count_over);
  endtask

  // RESETS
  task automatic initial_reset();
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    config_reset();
    table_clear();
    repeat (4) @(posedge clk_core);
    monitor_on = 1'b1;
    repeat (6) @(posedge clk_core);
    #0.213;
    rst_reg_n = 1'b1;
    repeat (3) @(posedge clk_core);
    #0.371;
    rst_core_n = 1'b1;
    wait_for_sweep();
  endtask

  // A reset edge on a clock edge has no defined order in a zero-delay simulation
  task automatic avoid_core_edge();
    realtime phase;
    phase = $realtime - last_core_edge;
    if (phase < 0.02 || phase > core_period_ns - 0.02) #0.05;
  endtask

  // Core reset asserted at a phase after a rising edge and released at another
  task automatic core_reset_pulse(real assert_ns, int hold_cycles, real release_ns);
    @(posedge clk_core);
    #(assert_ns);
    rst_core_n = 1'b0;
    repeat (hold_cycles) @(posedge clk_core);
    #(release_ns);
    avoid_core_edge();
    rst_core_n = 1'b1;
  endtask

  // TEST: PARSE
  int case_number = 0;

  parse_case_t parse_cases [$];

  task automatic add_case(string name, spec_t s, bit parsed, int depth = 0, int label0 = 0, int label1 = 0,
                          int traffic_class = 0);
    parse_cases.push_back(parse_entry(name, s, parsed, depth, label0, label1, traffic_class));
  endtask

  task automatic parse_case(parse_case_t entry);
    string name;
    spec_t s;
    bit parsed;
    item_t forward;
    item_t backward;
    spec_t reverse;
    logic [STACK_BITS-1:0] stack;
    name = entry.name;
    s = entry.spec;
    parsed = entry.parsed;
    case_number++;
    if (parsed) begin
      while (!bucket_free(s)) s = shift_addresses(s, $urandom_range(1, 65535));
      claim_bucket(s);
    end
    forward = make_item(s, 1'b0, name);
    if (forward.parse.parsed != parsed) begin
      fail($sformatf("bench: parse case '%s' gives %s on the reference parser", name, forward.parse.parsed ? "parsed" : "unparsed"));
      return;
    end
    if (parsed) begin
      stack = {4'(entry.depth), 20'(entry.label0), 20'(entry.label1)};
      if (forward.parse.stack !== stack || forward.parse.stack !== spec_stack(s)) begin
        fail($sformatf("bench: parse case '%s' stack %011h, expected %011h", name, forward.parse.stack, stack));
      end
      if (forward.parse.traffic_class !== 3'(entry.traffic_class)) fail($sformatf("bench: parse case '%s' class", name));
      if (forward.parse.key !== spec_key(s)) fail($sformatf("bench: parse case '%s' key", name));
    end
    send(forward, $urandom_range(0, 3), parsed ? int'(VERDICT_NEW) : int'(VERDICT_UNPARSED));
    if (!parsed) return;

    reverse = reverse_spec(s, 40000 + 64 * case_number, case_number % 8);
    backward = make_item(reverse, 1'b1, {name, " reverse"});
    if (!backward.parse.parsed || backward.parse.key !== forward.parse.key) begin
      fail($sformatf("bench: reverse of parse case '%s' does not give the same key", name));
      return;
    end
    send(backward, $urandom_range(0, 3), int'(VERDICT_MATCH));
  endtask

  task automatic test_parse();
    spec_t s;
    int labels [$];
    int ten [$];
    int natural;

    // tags
    s = ip4_spec(1, 3);
    add_case("no tag, one label", s, 1, 1, s.lse[0][31:12], 0, 3);
    s = ip4_spec(2, 1);
    s.vlans = 1;
    add_case("8100 tag, two labels", s, 1, 2, s.lse[0][31:12], s.lse[1][31:12], 1);
    s = ip4_spec(2, 2);
    s.vlans = 2;
    s.tpid[0] = 16'h88a8;
    add_case("88a8 and 8100 tags", s, 1, 2, s.lse[0][31:12], s.lse[1][31:12], 2);
    s = ip4_spec(3, 4);
    s.vlans = 2;
    add_case("8100 and 8100 tags", s, 1, 3, s.lse[0][31:12], s.lse[1][31:12], 4);
    s = ip4_spec(1, 0);
    s.vlans = 3;
    s.tpid[0] = 16'h88a8;
    add_case("third tag", s, 0);
    s = ip4_spec(1, 0);
    s.vlans = 3;
    add_case("three 8100 tags", s, 0);
    s = ip4_spec(1, 0);
    s.vlans = 2;
    s.tpid[0] = 16'h88a8;
    s.tpid[1] = 16'h88a8;
    add_case("inner tag 88a8", s, 0);
    s = ip4_spec(1, 0);
    s.vlans = 1;
    s.tpid[0] = 16'h9100;
    add_case("tag 9100", s, 0);
    s = ip4_spec(0);
    s.vlans = 1;
    add_case("tag then IPv4", s, 1, 0, 0, 0, 0);
    s = ip6_spec(0);
    s.vlans = 2;
    s.tpid[0] = 16'h88a8;
    add_case("two tags then IPv6", s, 1, 0, 0, 0, 0);
    s = ip4_spec(2, 6);
    s.ethertype = 16'h8848;
    add_case("ethertype 8848", s, 1, 2, s.lse[0][31:12], s.lse[1][31:12], 6);
    s = ip4_spec(0);
    s.ethertype = 16'h0806;
    add_case("ethertype 0806", s, 0);

    // label counts
    for (int n = 1; n <= 10; n++) begin
      s = ip4_spec(n, n % 8);
      add_case($sformatf("%0d labels", n), s, 1, n, s.lse[0][31:12], (n > 1) ? int'(s.lse[1][31:12]) : 0, n % 8);
    end
    s = ip6_spec(10, 5);
    s.vlans = 2;
    s.protocol = 8'd17;
    s.l4_bytes = 1000;
    add_case("10 labels, two tags, IPv6, long frame", s, 1, 10, s.lse[0][31:12], s.lse[1][31:12], 5);
    s = ip4_spec(11, 1);
    add_case("11 labels", s, 0);
    s = ip4_spec(12, 1);
    s.vlans = 2;
    add_case("12 labels", s, 0);

    // reserved and entropy labels
    labels = '{0, 1000};
    add_case("explicit null on top", with_labels(ip4_spec(0), labels, 5), 1, 1, 1000, 0, 5);
    labels = '{3};
    add_case("only a reserved label", with_labels(ip4_spec(0), labels, 6), 1, 0, 0, 0, 6);
    labels = '{15, 16, 2};
    add_case("labels 15, 16 and 2", with_labels(ip4_spec(0), labels, 1), 1, 1, 16, 0, 1);
    labels = '{1, 13, 14, 100, 200, 300};
    add_case("reserved labels then three", with_labels(ip4_spec(0), labels, 2), 1, 3, 100, 200, 2);
    labels = '{100, 7, 555, 300};
    add_case("entropy pair in the middle", with_labels(ip4_spec(0), labels, 3), 1, 2, 100, 300, 3);
    labels = '{7, 12345, 200};
    add_case("entropy pair on top", with_labels(ip4_spec(0), labels, 4), 1, 1, 200, 0, 4);
    labels = '{100, 7, 7, 300};
    add_case("entropy label of value 7", with_labels(ip4_spec(0), labels, 0), 1, 2, 100, 300, 0);
    labels = '{7, 3, 400, 500};
    add_case("entropy label of value 3", with_labels(ip4_spec(0), labels, 7), 1, 2, 400, 500, 7);
    labels = '{100, 7};
    add_case("ELI at the bottom", with_labels(ip4_spec(0), labels, 1), 0);
    labels = '{7};
    add_case("ELI alone", with_labels(ip4_spec(0), labels, 1), 0);
    labels = '{100, 7, 999};
    add_case("entropy label at the bottom", with_labels(ip4_spec(0), labels, 2), 1, 1, 100, 0, 2);
    ten = '{16, 17, 18, 19, 20, 21, 22, 23, 7, 888};
    add_case("ten entries with an entropy pair", with_labels(ip4_spec(0), ten, 3), 1, 8, 16, 17, 3);
    ten = '{16, 17, 18, 19, 20, 21, 22, 23, 24, 7, 888};
    add_case("eleven entries with an entropy pair", with_labels(ip4_spec(0), ten, 3), 0);
    ten = '{0, 7, 50000, 1, 2, 3, 7, 60000, 4, 70000};
    add_case("ten entries, one kept", with_labels(ip4_spec(0), ten, 4), 1, 1, 70000, 0, 4);
    labels = '{20'hfffff, 16};
    add_case("largest label", with_labels(ip4_spec(0), labels, 7), 1, 2, 20'hfffff, 16, 7);

    // Runs of entropy label indicators of odd length and of length 2 before every slot, behind zero to two tags
    for (int tags = 0; tags < 3; tags++) begin
      for (int slot = 1; slot < MAX_LABELS; slot++) begin
        for (int run = 1; run <= slot; run++) begin
          if (run % 2 == 0 && run != 2) continue;
          labels.delete();
          for (int i = 0; i < slot - run; i++) labels.push_back(100 + 16 * i);
          repeat (run) labels.push_back(7);
          labels.push_back(3000 + slot);
          if (slot < MAX_LABELS - 1) labels.push_back(5000);
          s = with_labels(ip4_spec(0), labels, slot % 8);
          s.vlans = tags;
          add_case($sformatf("%0d indicators before slot %0d behind %0d tags", run, slot, tags), s, 1, spec_stack(s) >> 40,
                   spec_stack(s) >> 20 & 20'hfffff, spec_stack(s) & 20'hfffff, spec_class(s));
        end
      end
    end

    // kept labels in the last entry position, behind two tags
    labels = '{0, 1, 2, 3, 4, 5, 6, 8, 40000, 20'hfffff};
    s = with_labels(ip4_spec(0), labels, 3);
    s.vlans = 2;
    add_case("second kept label in the last position", s, 1, 2, 40000, 20'hfffff, 3);
    labels = '{50000, 0, 1, 2, 3, 4, 5, 6, 8, 20'ha5a5a};
    s = with_labels(ip4_spec(0), labels, 4);
    s.vlans = 2;
    s.tpid[0] = 16'h88a8;
    add_case("kept labels in the first and last positions", s, 1, 2, 50000, 20'ha5a5a, 4);
    labels = '{0, 1, 2, 3, 4, 5, 6, 8, 9, 20'hfffff};
    s = with_labels(ip4_spec(0), labels, 5);
    s.vlans = 2;
    add_case("only kept label in the last position", s, 1, 1, 20'hfffff, 0, 5);

    // IPv4
    for (int ihl = 6; ihl <= 15; ihl += 3) begin
      s = ip4_spec(2, 1);
      s.ihl = ihl;
      add_case($sformatf("IPv4 IHL %0d", ihl), s, 1, 2, s.lse[0][31:12], s.lse[1][31:12], 1);
    end
    s = ip4_spec(1, 2);
    s.vlans = 2;
    s.ihl = 15;
    s.l4_bytes = 4;
    s.entries = 10;
    for (int i = 0; i < 10; i++) s.lse[i] = lse(2000 + i, (i == 0) ? 2 : 0, i == 9);
    add_case("IPv4 IHL 15 ports at 122", s, 1, 10, 2000, 2001, 2);
    s.l4_bytes = 3;
    add_case("IPv4 IHL 15 ports cut at 125", s, 0);
    s.l4_bytes = 1000;
    s.source = random_address(4);
    add_case("IPv4 IHL 15 long frame", s, 1, 10, 2000, 2001, 2);
    s = ip4_spec(1, 1);
    s.protocol = 8'd1;
    s.l4_bytes = 0;
    add_case("ICMP with no payload", s, 1, 1, s.lse[0][31:12], 0, 1);
    s = ip4_spec(1, 1);
    s.protocol = 8'd17;
    s.fragment = 13'd185;
    s.l4_bytes = 0;
    add_case("non-first fragment with no payload", s, 1, 1, s.lse[0][31:12], 0, 1);
    s = ip4_spec(1, 1);
    s.protocol = 8'd6;
    s.fragment = 13'h1fff;
    s.l4_bytes = 40;
    add_case("last fragment", s, 1, 1, s.lse[0][31:12], 0, 1);
    s = ip4_spec(1, 1);
    s.protocol = 8'd17;
    s.more_fragments = 1'b1;
    add_case("first fragment", s, 1, 1, s.lse[0][31:12], 0, 1);
    s = ip4_spec(0);
    s.protocol = 8'd132;
    add_case("SCTP", s, 1, 0, 0, 0, 0);
    s = ip4_spec(1, 3);
    s.protocol = 8'd47;
    add_case("GRE", s, 1, 1, s.lse[0][31:12], 0, 3);
    s = ip4_spec(1, 3);
    s.ihl = 4;
    add_case("IHL 4", s, 0);
    s = ip4_spec(1, 3);
    s.ihl = 6;
    s.ip_length_given = 1'b1;
    s.ip_length = 20;
    s.frame_mode = FRAME_GIVEN;
    s.given_length = 14 + 4 + 20;
    add_case("total length below the header", s, 0);
    s = ip4_spec(1, 3);
    s.ip_length_given = 1'b1;
    s.ip_length = 41;
    add_case("total length one over", s, 0);

    // Total length short of the options, with no ports to read, so only the header length rule decides
    for (int ihl = 6; ihl <= 15; ihl++) begin
      s = ip4_spec(1, 2);
      s.ihl = ihl;
      s.protocol = 8'd1;
      s.l4_bytes = 0;
      add_case($sformatf("IHL %0d, total length of the header", ihl), s, 1, 1, s.lse[0][31:12], 0, 2);
      s.ip_length_given = 1'b1;
      s.ip_length = 4 * ihl - 4 + ihl % 4;
      s.frame_mode = FRAME_GIVEN;
      s.given_length = 18 + s.ip_length;
      add_case($sformatf("IHL %0d, total length %0d", ihl, s.ip_length), s, 0);
    end

    // Port word at every IP header offset and header length, complete and cut short
    for (int offset = 0; offset <= 12; offset++) begin
      for (int ihl = 5; ihl <= 15; ihl++) begin
        s = offset_spec(4, offset);
        s.ihl = ihl;
        s.l4_bytes = 4;
        add_case($sformatf("IPv4 IHL %0d at offset %0d", ihl, offset), s, 1, spec_stack(s) >> 40,
                 spec_stack(s) >> 20 & 20'hfffff, spec_stack(s) & 20'hfffff, spec_class(s));
        s.l4_bytes = (offset + ihl) % 4;
        add_case($sformatf("IPv4 IHL %0d at offset %0d, ports cut at %0d bytes", ihl, offset, s.l4_bytes), s, 0);
      end
      s = offset_spec(6, offset);
      s.l4_bytes = 4;
      add_case($sformatf("IPv6 at offset %0d", offset), s, 1, spec_stack(s) >> 40,
               spec_stack(s) >> 20 & 20'hfffff, spec_stack(s) & 20'hfffff, spec_class(s));
      s.l4_bytes = offset % 4;
      add_case($sformatf("IPv6 at offset %0d, ports cut at %0d bytes", offset, s.l4_bytes), s, 0);
    end
    s = ip4_spec(0);
    s.protocol = 8'd17;
    s.l4_bytes = 8;
    s.frame_mode = FRAME_PAD60;
    add_case("IPv4 padded to 60", s, 1, 0, 0, 0, 0);
    s = ip4_spec(1, 2);
    s.l4_bytes = 60 - 18 - 20;
    add_case("IPv4 frame of exactly 60", s, 1, 1, s.lse[0][31:12], 0, 2);
    s = ip4_spec(1, 2);
    s.l4_bytes = 30;
    s.frame_mode = FRAME_PAD60;
    add_case("IPv4 longer than a 60-byte frame", s, 0);
    for (int cut = 0; cut <= 4; cut++) begin
      s = ip4_spec(1, 1);
      s.l4_bytes = cut;
      add_case($sformatf("TCP with %0d bytes of ports", cut), s, cut == 4, 1, s.lse[0][31:12], 0, 1);
    end
    s = ip4_spec(1, 1);
    s.l4_bytes = 16383 - 18 - 20;
    add_case("longest frame", s, 1, 1, s.lse[0][31:12], 0, 1);

    // IPv6
    s = ip6_spec(1, 4);
    add_case("IPv6 TCP", s, 1, 1, s.lse[0][31:12], 0, 4);
    s = ip6_spec(2, 5);
    s.protocol = 8'd17;
    add_case("IPv6 UDP", s, 1, 2, s.lse[0][31:12], s.lse[1][31:12], 5);
    s = ip6_spec(0);
    s.protocol = 8'd132;
    add_case("IPv6 SCTP", s, 1, 0, 0, 0, 0);
    s = ip6_spec(1, 6);
    s.protocol = 8'd58;
    add_case("ICMPv6", s, 1, 1, s.lse[0][31:12], 0, 6);
    s = ip6_spec(1, 6);
    s.protocol = 8'd0;
    s.extension = 1'b1;
    add_case("IPv6 hop-by-hop header", s, 1, 1, s.lse[0][31:12], 0, 6);
    s = ip6_spec(1, 7);
    s.protocol = 8'd43;
    s.extension = 1'b1;
    s.l4_bytes = 0;
    add_case("IPv6 routing header only", s, 1, 1, s.lse[0][31:12], 0, 7);
    s = ip6_spec(1, 7);
    s.protocol = 8'd60;
    s.extension = 1'b1;
    add_case("IPv6 destination options", s, 1, 1, s.lse[0][31:12], 0, 7);
    s = ip6_spec(1, 1);
    s.ip_length_given = 1'b1;
    s.ip_length = 21;
    add_case("IPv6 payload length one over", s, 0);
    s = ip6_spec(0);
    s.protocol = 8'd17;
    s.l4_bytes = 4;
    s.frame_mode = FRAME_PAD60;
    add_case("IPv6 padded to 60", s, 1, 0, 0, 0, 0);
    s = ip6_spec(0);
    s.protocol = 8'd17;
    s.l4_bytes = 4;
    s.ip_length_given = 1'b1;
    s.ip_length = 5;
    s.frame_mode = FRAME_PAD60;
    add_case("IPv6 padded to 60 with 59 used", s, 1, 0, 0, 0, 0);
    s = ip6_spec(1, 1);
    s.l4_bytes = 3;
    add_case("IPv6 TCP ports cut", s, 0);
    s = ip6_spec(1, 1);
    s.l4_bytes = 4;
    add_case("IPv6 TCP ports complete", s, 1, 1, s.lse[0][31:12], 0, 1);
    s = ip6_spec(1, 2);
    s.source = ipv4_address($urandom);
    s.destination = ipv4_address($urandom);
    add_case("IPv6 with mapped addresses", s, 1, 1, s.lse[0][31:12], 0, 2);
    s = ip6_spec(1, 2);
    s.source = ipv4_address($urandom);
    add_case("IPv6 with one mapped address", s, 1, 1, s.lse[0][31:12], 0, 2);

    // normalization
    s = ip4_spec(1, 1);
    s.source = 128'hc0a8_0101;
    s.destination = 128'h0a00_0001;
    add_case("source above destination", s, 1, 1, s.lse[0][31:12], 0, 1);
    s = ip4_spec(1, 1);
    s.destination = s.source;
    s.source_port = 16'd9000;
    s.destination_port = 16'd80;
    add_case("one address, ports decide", s, 1, 1, s.lse[0][31:12], 0, 1);
    s = ip4_spec(1, 1);
    s.destination = s.source;
    s.destination_port = s.source_port;
    add_case("equal endpoints", s, 1, 1, s.lse[0][31:12], 0, 1);

    // pseudowires
    labels = '{3000};
    s = with_labels(ip4_spec(0), labels, 1);
    s.after_stack = AFTER_CONTROL_WORD;
    add_case("pseudowire control word", s, 0);
    for (int m = 0; m < 4; m++) begin
      logic [7:0] first_byte [4];
      first_byte = '{8'h45, 8'h4f, 8'h60, 8'h12};
      s = with_labels(ip4_spec(0), labels, 1);
      s.version = (m == 2) ? 6 : 4;
      s.after_stack = AFTER_ETHERNET;
      s.inner_mac[0] = first_byte[m];
      for (int i = 1; i < 6; i++) s.inner_mac[i] = 8'hff;
      add_case($sformatf("pseudowire without control word, MAC %02h", first_byte[m]), s, 0);
    end

    // lengths that end inside a field
    s = ip4_spec(2, 1);
    s.vlans = 1;
    build_natural(s, natural);
    foreach (truncations[i]) begin
      spec_t t;
      t = s;
      t.frame_mode = FRAME_GIVEN;
      t.given_length = truncations[i];
      add_case($sformatf("length %0d of %0d", truncations[i], natural), t, 0);
    end
    s = ip6_spec(1, 1);
    foreach (truncations6[i]) begin
      spec_t t;
      t = s;
      t.frame_mode = FRAME_GIVEN;
      t.given_length = truncations6[i];
      add_case($sformatf("IPv6 length %0d", truncations6[i]), t, 0);
    end

    foreach (parse_cases[i]) parse_case(parse_cases[i]);
    near_mapped_keys();
    drain();
    if (verdict_count[VERDICT_UNPARSED] == 0 || verdict_count[VERDICT_MATCH] == 0) fail("bench: parse cases gave no results");
    check_counters();
  endtask

  // IPv6 keys one bit away from the IPv4-mapped form in every bank, so the ipv6 flag rests on that bit alone
  task automatic near_mapped_keys();
    spec_t s;
    logic [31:0] crc;
    for (int b = 0; b < BANKS; b++) begin
      for (int position = 32; position < 128; position++) begin
        do begin
          s = ip6_spec(1, 6);
          s.source = ipv4_address($urandom);
          s.destination = ipv4_address($urandom);
          if (position < 48) s.source[position] = 1'b0;
          else s.destination[position] = 1'b1;
          crc = crc_bytewise(spec_key(s));
        end while (crc[1:0] != 2'(b) || !bucket_free(s));
        claim_bucket(s);
        send(make_checked_item(s, 1'(position % 2), 1'b1,
                               $sformatf("IPv6 key with address bit %0d off the mapped form in bank %0d", position, b)),
             $urandom_range(0, 2), int'(VERDICT_NEW));
      end
    end
  endtask

  task automatic build_natural(spec_t s, output int length);
    logic [HDR_BITS-1:0] data;
    build_header(s, data, length);
  endtask

  // TEST: VECTORS
  task automatic test_vectors();
    int file;
    int records;
    item_t item;
    string header_file;
    string result_file;
    header_file = "tests/cases/model_headers.hex";
    result_file = "tests/cases/model_results.hex";
    file = $fopen(header_file, "r");
    if (file == 0) begin
      fail($sformatf("vectors: %s cannot be read", header_file));
      return;
    end
    $fclose(file);
    file = $fopen(result_file, "r");
    if (file == 0) begin
      fail($sformatf("vectors: %s cannot be read", result_file));
      return;
    end
    $fclose(file);
    for (int i = 0; i <= VECTOR_RECORDS; i++) begin
      vector_headers[i] = {1088{1'b1}};
      vector_results[i] = {64{1'b1}};
    end
    $readmemh(header_file, vector_headers);
    $readmemh(result_file, vector_results);

    records = 0;
    while (records < VECTOR_RECORDS && vector_headers[records][63:48] != 16'hffff) begin
      if (vector_results[records] === {64{1'b1}}) begin
        fail($sformatf("vectors: no result word for record %0d", records));
        return;
      end
      item = make_item(base_spec(), 1'b0, $sformatf("%0d", records));
      item.data = vector_headers[records][1087:64];
      item.length = int'(vector_headers[records][61:48]);
      item.dir = vector_headers[records][40];
      item.parse = parse_header(item.data, item.length);
      begin
        logic [31:0] crc;
        crc = crc_bytewise(item.parse.key);
        item.bank = item.parse.parsed ? crc[1:0] : 2'd0;
        item.bucket = item.parse.parsed ? crc[9:2] : 8'd0;
      end
      item.explicit_time = 1'b1;
      item.timestamp = vector_headers[records][31:0];
      item.file_check = 1'b1;
      item.file_result = vector_results[records];
      send_queue.push_back(item);
      records++;
    end
    if (records == 0) fail("vectors: the header file holds no record");
    $display("vectors: %0d records", records);
    drain(40000);
  endtask

  // TEST: BUCKET
  int next_bucket = 0;

  task automatic fresh_bucket(input int count, input int traffic_class, output spec_t found [$]);
    logic [1:0] bank;
    logic [7:0] bucket;
    bank = 2'(next_bucket);
    bucket = 8'(37 * next_bucket + 11);
    next_bucket++;
    colliding_flows(count, bank, bucket, traffic_class, found);
    bucket_claims[{bucket, bank}] += count;
  endtask

  task automatic fresh_bucket_in(input logic [1:0] bank, input int count, input int traffic_class, output spec_t found [$]);
    logic [7:0] bucket;
    bucket = 8'd200;
    while (bucket_claims[{bucket, bank}] != 0) bucket++;
    colliding_flows(count, bank, bucket, traffic_class, found);
    bucket_claims[{bucket, bank}] += count;
  endtask

  task automatic near_keys_in_one_bucket();
    logic [KEY_BITS-1:0] key;
    logic [KEY_BITS-1:0] near [3];
    logic [15:0] allowed;
    logic [15:0] differences [$];
    logic [31:0] crc;
    spec_t s;
    item_t items [3];
    int tested;

    tested = 0;
    for (int piece = 0; piece < (KEY_BITS + 15) / 16; piece++) begin
      // The protocol and the top bit of each address stay, so that ports are read and the endpoint order holds
      allowed = 16'hffff;
      if (piece == 0) allowed = 16'hff00;
      if (piece == 10) allowed = 16'hff7f;
      if (piece == 18) allowed = 16'h007f;
      bucket_neutral_differences(piece, allowed, differences);
      if (differences.size() < 2) continue;

      do begin
        s = ip6_spec(0);
        s.source[127] = 1'b0;
        s.destination[127] = 1'b1;
        s.source_port = 16'($urandom);
        s.destination_port = 16'($urandom);
        key = spec_key(s);
        crc = crc_bytewise(key);
      end while (bucket_claims[crc[9:0]] != 0);
      bucket_claims[crc[9:0]] += 3;

      near[0] = key;
      near[1] = key ^ (KEY_BITS'(differences[0]) << (16 * piece));
      near[2] = key ^ (KEY_BITS'(differences[1]) << (16 * piece));
      for (int n = 0; n < 3; n++) begin
        s = key_spec(near[n]);
        items[n] = make_checked_item(s, 1'(n % 2), 1'b1, $sformatf("key %0d of piece %0d", n, piece));
        if (items[n].parse.key !== near[n] || items[n].bank != crc[1:0] || items[n].bucket != crc[9:2]) begin
          fail($sformatf("bench: near key %0d of piece %0d leaves its bucket", n, piece));
        end
      end
      send(items[0], 40, int'(VERDICT_NEW));
      send(items[1], 6, int'(VERDICT_NEW));
      send(items[2], 6, int'(VERDICT_FULL));
      send(items[0], 6, int'(VERDICT_MATCH));
      send(items[1], 0, int'(VERDICT_MATCH));
      send(items[2], 0, int'(VERDICT_FULL));
      tested++;
    end
    drain();
    if (tested < 12) fail($sformatf("bench: only %0d key pieces have bucket-neutral differences", tested));
  endtask

  task automatic test_bucket();
    spec_t flows [$];
    item_t a [2];
    item_t b [2];
    item_t c [2];
    item_t x [2];
    item_t y [2];
    item_t items [4][2];
    item_t hot [BANKS][2];
    logic [31:0] start;
    int window_cycles;

    window_cycles = 1 << (5 + 5);

    // two packets of a new flow, one to four cycles apart
    for (int spacing = 0; spacing < 4; spacing++) begin
      for (int opposite = 0; opposite < 2; opposite++) begin
        fresh_bucket(1, spacing, flows);
        a[0] = make_checked_item(flows[0], 1'b0, 1'b1, $sformatf("new flow, gap %0d, first", spacing));
        a[1] = make_checked_item(reverse_spec(flows[0], 900, 2), 1'(opposite), 1'b1, $sformatf("new flow, gap %0d, second", spacing));
        send(a[0], 40, int'(VERDICT_NEW));
        send(a[1], spacing, int'(VERDICT_MATCH));
      end
    end
    drain();

    // two new flows racing for the last way
    for (int spacing = 0; spacing < 3; spacing++) begin
      fresh_bucket(3, 1, flows);
      x[0] = make_checked_item(flows[0], 1'b0, 1'b1, "resident");
      a[0] = make_checked_item(flows[1], 1'b0, 1'b1, "racer one");
      b[0] = make_checked_item(flows[2], 1'b1, 1'b1, "racer two");
      send(x[0], 40, int'(VERDICT_NEW));
      send(a[0], 40, int'(VERDICT_NEW));
      send(b[0], spacing, int'(VERDICT_FULL));
      send(a[0], 1, int'(VERDICT_MATCH));
      send(b[0], 1, int'(VERDICT_FULL));
      send(x[0], 0, int'(VERDICT_MATCH));
    end
    drain();

    // full bucket: the loser is still full two cycles later
    for (int spacing = 0; spacing < 4; spacing++) begin
      fresh_bucket(3, 2, flows);
      x[0] = make_checked_item(flows[0], 1'b0, 1'b1, "way 0 owner");
      y[0] = make_checked_item(flows[1], 1'b0, 1'b1, "way 1 owner");
      c[0] = make_checked_item(flows[2], 1'b0, 1'b1, "loser");
      c[1] = make_checked_item(reverse_spec(flows[2], 700, 1), 1'b1, 1'b1, "loser reverse");
      x[1] = make_checked_item(reverse_spec(flows[0], 500, 3), 1'b1, 1'b1, "way 0 owner reverse");
      send(x[0], 40, int'(VERDICT_NEW));
      send(y[0], 2, int'(VERDICT_NEW));
      send(c[0], 40, int'(VERDICT_FULL));
      send(c[1], spacing, int'(VERDICT_FULL));
      send(x[1], spacing, int'(VERDICT_MATCH));
      send(y[0], 1, int'(VERDICT_MATCH));
      send(c[0], 1, int'(VERDICT_FULL));
    end
    drain();

    // stale ways: age of exactly the idle setting is live, one more is stale
    fresh_bucket(3, 3, flows);
    x[0] = make_checked_item(flows[0], 1'b0, 1'b1, "stale way 0");
    y[0] = make_checked_item(flows[1], 1'b1, 1'b1, "stale way 1");
    c[0] = make_checked_item(flows[2], 1'b0, 1'b1, "newcomer");
    start = (next_time() | 32'(window_cycles - 1)) + 32'd1;
    time_offset += 32'(window_cycles);
    send_at(x[0], start + 32'd10, 2, int'(VERDICT_NEW));
    send_at(y[0], start + 32'd20, 2, int'(VERDICT_NEW));
    send_at(x[0], start + 32'(64 * window_cycles), 10, int'(VERDICT_MATCH));
    send_at(y[0], start + 32'(65 * window_cycles) + 32'd30, 10, int'(VERDICT_NEW));
    send_at(c[0], start + 32'(65 * window_cycles) + 32'd40, 10, int'(VERDICT_FULL));
    send_at(x[0], start + 32'(128 * window_cycles), 10, int'(VERDICT_MATCH));
    send_at(c[0], start + 32'(130 * window_cycles) + 32'd50, 10, int'(VERDICT_NEW));
    send_at(y[0], start + 32'(130 * window_cycles) + 32'd60, 1, int'(VERDICT_FULL));
    send_at(x[0], start + 32'(130 * window_cycles) + 32'd70, 1, int'(VERDICT_MATCH));
    time_offset += 32'(131 * window_cycles);
    drain();

    // back to back operations on one bucket
    for (int round = 0; round < 6; round++) begin
      fresh_bucket(4, round, flows);
      for (int f = 0; f < 4; f++) begin
        items[f][0] = make_checked_item(flows[f], 1'b0, 1'b1, $sformatf("burst flow %0d", f));
        items[f][1] = make_checked_item(reverse_spec(flows[f], 3000 + 64 * f, f), 1'b1, 1'b1, $sformatf("burst flow %0d reverse", f));
      end
      for (int i = 0; i < 24; i++) begin
        send(items[$urandom_range(0, 3)][$urandom_range(0, 1)], (i == 0) ? 40 : ((round < 2) ? 0 : $urandom_range(0, 4)));
      end
    end
    drain();

    // Three keys one 16-bit piece apart in one bucket are three flows, compared from the macros and through forwarding
    near_keys_in_one_bucket();

    // a flow returning after going stale comes back as new
    fresh_bucket(1, 4, flows);
    a[0] = make_checked_item(flows[0], 1'b0, 1'b1, "returning flow");
    a[1] = make_checked_item(reverse_spec(flows[0], 1500, 4), 1'b1, 1'b1, "returning flow reverse");
    send(a[0], 5, int'(VERDICT_NEW));
    send(a[1], 5, int'(VERDICT_MATCH));
    drain();
    time_offset += 32'(70 * window_cycles);
    send(a[1], 5, int'(VERDICT_NEW));
    send(a[0], 1, int'(VERDICT_MATCH));
    drain();
    check_counters();

    // One bucket per bank every fourth cycle leaves the other issue slot to the scrub, whose pointer passes the bucket three times
    for (int b = 0; b < BANKS; b++) begin
      fresh_bucket_in(2'(b), 2, b, flows);
      hot[b][0] = make_checked_item(flows[0], 1'b0, 1'b1, $sformatf("hot bucket flow A of bank %0d", b));
      hot[b][1] = make_checked_item(reverse_spec(flows[1], 6000 + 64 * b, 1), 1'b1, 1'b1, $sformatf("hot bucket flow B of bank %0d", b));
    end
    for (int i = 0; i < 4 * 3 * 300; i++) send(hot[i % 4][((i / 4) % 3 == 2) ? 1 : 0], (i == 0) ? 40 : 0);
    drain();

    // random traffic on a few crowded buckets with short windows
    core_reset_pulse(0.3, 4, 0.5);
    wait_for_sweep();
    reg_write(ADDR_WINDOW_SHIFT, 32'd0);
    reg_write(ADDR_IDLE_WINDOWS, 32'd2);
    reg_write(ADDR_LIMIT0 + 8'd3, 32'd4);
    flow_count = 0;
    for (int group = 0; group < 4; group++) begin
      fresh_bucket(4, group + 1, flows);
      for (int f = 0; f < 4; f++) begin
        flow_spec[flow_count][0] = flows[f];
        flow_spec[flow_count][1] = reverse_spec(flows[f], 5000 + 16 * flow_count, (group + f) % 8);
        flow_item[flow_count][0] = make_checked_item(flow_spec[flow_count][0], 1'b0, 1'b1, $sformatf("crowded flow %0d", flow_count));
        flow_item[flow_count][1] = make_checked_item(flow_spec[flow_count][1], 1'b1, 1'b1, $sformatf("crowded flow %0d reverse", flow_count));
        flow_count++;
      end
    end
    queue_random(1500, 12, 40);
    drain();
    check_counters();
    $display("bucket: %0d new, %0d match, %0d full, %0d unparsed", verdict_count[0], verdict_count[1], verdict_count[2], verdict_count[3]);
    if (verdict_count[VERDICT_FULL] == 0 || verdict_count[VERDICT_NEW] == 0) fail("bench: bucket cases gave no FULL or NEW");
  endtask

  // TEST: WINDOW
  task automatic test_window();
    spec_t flows [$];
    spec_t s;
    item_t f [2];
    item_t g;
    item_t h;
    item_t k;
    item_t j [2];
    item_t sat [2];
    item_t idle_items [$];
    logic [31:0] base;
    logic [31:0] sat_time;
    logic [31:0] jump_time;
    logic [31:0] step_time;
    logic [31:0] window_now;

    // 32-cycle windows
    reg_write(ADDR_WINDOW_SHIFT, 32'd0);
    base = ((next_time() >> 5) + 32'd4) << 5;

    // count restart
    s = unique_class_flow(1);
    f[0] = make_checked_item(s, 1'b0, 1'b1, "restart flow");
    f[1] = make_checked_item(reverse_spec(s, 800, 2), 1'b1, 1'b1, "restart flow reverse");
    send_at(f[0], base + 32'd0, 3, int'(VERDICT_NEW));
    send_at(f[1], base + 32'd5, 3, int'(VERDICT_MATCH));
    send_at(f[0], base + 32'd31, 3, int'(VERDICT_MATCH));
    send_at(f[1], base + 32'd32, 3, int'(VERDICT_MATCH));
    send_at(f[0], base + 32'd40, 0, int'(VERDICT_MATCH));
    send_at(f[0], base + 32'd96, 0, int'(VERDICT_MATCH));
    send_at(f[1], base + 32'd97, 1, int'(VERDICT_MATCH));
    drain();

    // limits of 3 and 0
    reg_write(ADDR_LIMIT0 + 8'd2, 32'd3);
    reg_write(ADDR_LIMIT0 + 8'd5, 32'd0);
    base += 32'd256;
    g = make_checked_item(unique_class_flow(2), 1'b0, 1'b1, "limit 3 flow");
    h = make_checked_item(unique_class_flow(5), 1'b1, 1'b1, "limit 0 flow");
    for (int i = 0; i < 6; i++) send_at(g, base + 32'(i), i % 3, (i == 0) ? int'(VERDICT_NEW) : int'(VERDICT_MATCH));
    send_at(g, base + 32'd40, 1, int'(VERDICT_MATCH));
    send_at(h, base + 32'd41, 0, int'(VERDICT_NEW));
    send_at(h, base + 32'd42, 2, int'(VERDICT_MATCH));
    for (int i = 0; i < 4; i++) send_at(g, base + 32'd45, 0, int'(VERDICT_MATCH));
    drain();

    // timestamps out of order at a window edge
    base += 32'd256;
    s = unique_class_flow(3);
    j[0] = make_checked_item(s, 1'b0, 1'b1, "edge flow");
    j[1] = make_checked_item(reverse_spec(s, 1200, 3), 1'b1, 1'b1, "edge flow reverse");
    send_at(j[0], base + 32'd32, 3, int'(VERDICT_NEW));
    send_at(j[1], base + 32'd31, 0, int'(VERDICT_MATCH));
    send_at(j[0], base + 32'd33, 0, int'(VERDICT_MATCH));
    send_at(j[1], base + 32'd30, 1, int'(VERDICT_MATCH));
    send_at(j[0], base + 32'd64, 2, int'(VERDICT_MATCH));
    send_at(j[1], base + 32'd63, 0, int'(VERDICT_MATCH));
    send_at(j[0], base + 32'd95, 0, int'(VERDICT_MATCH));
    drain();

    // idle setting of 3: age 3 is live, age 4 is stale
    reg_write(ADDR_IDLE_WINDOWS, 32'd3);
    base += 32'd256;
    k = make_checked_item(unique_class_flow(4), 1'b0, 1'b1, "idle 3 flow");
    send_at(k, base, 2, int'(VERDICT_NEW));
    send_at(k, base + 32'd96, 2, int'(VERDICT_MATCH));
    send_at(k, base + 32'd96 + 32'd128, 2, int'(VERDICT_NEW));
    send_at(k, base + 32'd96 + 32'd129, 1, int'(VERDICT_MATCH));
    drain();

    // idle setting of 0: both ways match after a step back across an edge
    reg_write(ADDR_IDLE_WINDOWS, 32'd0);
    base += 32'd512;
    fresh_bucket(2, 6, flows);
    f[0] = make_checked_item(flows[1], 1'b0, 1'b1, "twice stored flow");
    f[1] = make_checked_item(reverse_spec(flows[1], 2200, 5), 1'b1, 1'b1, "twice stored flow reverse");
    g = make_checked_item(flows[0], 1'b0, 1'b1, "twice stored neighbour");
    send_at(g, base + 32'd1, 3, int'(VERDICT_NEW));
    send_at(f[0], base + 32'd2, 3, int'(VERDICT_NEW));
    send_at(f[1], base + 32'd33, 3, int'(VERDICT_NEW));
    send_at(f[0], base + 32'd31, 1, int'(VERDICT_MATCH));
    send_at(f[1], base + 32'd30, 0, int'(VERDICT_MATCH));
    drain();
    reg_write(ADDR_IDLE_WINDOWS, 32'd64);

    // A step back of exactly 16,384 windows counts into the stored window. The stored window is 0x7fff, so every bit of the
    // compare stage's upper bound is 1, in both ways of every bank, once forwarded and once read.
    step_time = (((base >> 20) + 32'd2) << 20) - 32'd32;
    for (int b = 0; b < BANKS; b++) begin
      for (int pair = 0; pair < 2; pair++) begin
        fresh_bucket_in(2'(b), 2, pair, flows);
        f[0] = make_checked_item(flows[0], 1'b0, 1'b1, $sformatf("half-range step flow of way 0, bank %0d", b));
        f[1] = make_checked_item(flows[1], 1'b1, 1'b1, $sformatf("half-range step flow of way 1, bank %0d", b));
        send_at(f[0], step_time, 40, int'(VERDICT_NEW));
        send_at(f[1], step_time + 32'd1, 8, int'(VERDICT_NEW));
        if (pair == 0) begin
          send_at(f[1], step_time - 32'(16384 * 32), 0, int'(VERDICT_MATCH));
          send_at(f[0], step_time - 32'(16384 * 32) + 32'd1, 8, int'(VERDICT_MATCH));
        end else begin
          send_at(f[1], step_time - 32'(16384 * 32), 8, int'(VERDICT_MATCH));
          send_at(f[0], step_time + 32'd2, 8, int'(VERDICT_MATCH));
          send_at(f[0], step_time - 32'(16384 * 32) + 32'd1, 0, int'(VERDICT_MATCH));
        end
      end
    end
    drain();
    // Later headers follow the step, since the time base never goes back and takes timestamps only within the
    // interface's spread of their delay
    base = step_time + 32'd64;

    // Two saturating flows at a time keep two banks busy 14,000 windows after their long-idle flows, so only the forced scrub can clear those
    // The first phase runs both flows in way 0 and the second in way 1, each behind a resident in way 0.
    // Limits 0xfffe, 0xfffd and 0xffff meet counts at saturation, where packets two cycles apart take the count from forwarding.
    reg_write(ADDR_LIMIT0 + 8'd6, 32'hfffe);
    for (int phase = 0; phase < 2; phase++) begin
      base += 32'd512;

      // The second phase starts at window 0, so the scrub's age range wraps through zero
      if (phase == 1) begin
        base = ((base >> 20) + 32'd1) << 20;
        reg_write(ADDR_LIMIT0 + 8'd6, 32'hfffd);
      end

      // long-idle flows in way 0, and pairs that hold way 1 as well
      idle_items.delete();
      for (int i = 0; i < 4; i++) begin
        idle_items.push_back(make_checked_item(unique_bank_flow(i, 2 * phase + i % 2), 1'(i % 3 == 0), 1'b1,
                                               $sformatf("long idle flow %0d of phase %0d", i, phase)));
      end
      for (int pair = 0; pair < 2; pair++) begin
        fresh_bucket_in(2'(2 * phase + pair), 2, 4 + pair, flows);
        for (int w = 0; w < 2; w++) begin
          idle_items.push_back(make_checked_item(flows[w], 1'(w), 1'b1,
                                                 $sformatf("long idle flow of way %0d in bank %0d", w, 2 * phase + pair)));
        end
      end
      foreach (idle_items[i]) send_at(idle_items[i], base + 32'(i), 1, int'(VERDICT_NEW));
      drain();

      sat_time = base + 32'(14000 * 32);
      if (phase == 0) begin
        sat[0] = make_checked_item(unique_bank_flow(6, 0), 1'b0, 1'b1, "saturating flow of way 0");
        sat[1] = make_checked_item(unique_bank_flow(7, 1), 1'b1, 1'b1, "saturating flow of way 0");
      end else begin
        for (int f = 0; f < 2; f++) begin
          fresh_bucket_in(2'(2 + f), 2, 6 + f, flows);
          send_at(make_checked_item(flows[0], 1'b0, 1'b1, "resident beside a saturating flow"), sat_time, 1, int'(VERDICT_NEW));
          sat[f] = make_checked_item(flows[1], 1'(f), 1'b1, "saturating flow of way 1");
        end
      end
      for (int i = 0; i < 65538; i++) begin
        for (int f = 0; f < 2; f++) send_at(sat[f], sat_time + 32'(i % 16), 0, (i == 0) ? int'(VERDICT_NEW) : int'(VERDICT_MATCH));
        while (send_queue.size() > 256) @(posedge clk_core);
      end
      drain(200000);
      window_now = last_timestamp >> 5;
      table_scrub(window_now[14:0]);

      // The long-idle flows return in their own 15-bit window, which would match had the scrub not cleared them
      base = base + 32'(32768 * 32);
      for (int i = 0; i < idle_items.size(); i++) begin
        send_at(idle_items[i], base + 32'(i), 1, int'(VERDICT_NEW));
      end
      drain();
    end

    // Idle link: only the free-running time takes the stored flows past 12,288 windows
    // The time step leaves the low half of the time 500 cycles short of wrapping, so the carry is needed too.
    jump_time = ((base + 32'd4096 + 32'(12280 * 32)) | 32'hffff) - 32'd499;
    if (jump_time < base + 32'd4096 + 32'(12280 * 32)) jump_time += 32'h1_0000;
    base = jump_time - 32'(12280 * 32);
    idle_items.delete();
    for (int i = 0; i < 8; i++) begin
      item_t item;
      item = make_checked_item(unique_class_flow(i), 1'(i % 2), 1'b1, $sformatf("idle link flow %0d", i));
      idle_items.push_back(item);
      send_at(item, base + 32'(i), 1, int'(VERDICT_NEW));
    end
    begin
      spec_t unparsed;
      unparsed = class_flow(0);
      unparsed.ethertype = 16'h0806;
      unparsed.entries = 0;
      send_at(make_checked_item(unparsed, 1'b0, 1'b0, "time step"), jump_time, 4, int'(VERDICT_UNPARSED));
    end
    drain();
    wait_cycles(3000);
    window_now = (last_timestamp + 32'd3000) >> 5;
    table_scrub(window_now[14:0]);
    base = base + 32'(32768 * 32);
    for (int i = 0; i < idle_items.size(); i++) begin
      send_at(idle_items[i], base + 32'(i), 1, int'(VERDICT_NEW));
    end
    drain();

    // Way 0 of banks 2 and 3 saturates as well, and each flow returns in a later window, where its count restarts
    sat_time = base + 32'd4096;
    for (int f = 0; f < 2; f++) begin
      sat[f] = make_checked_item(unique_bank_flow(6 + f, 2 + f), 1'(f), 1'b1, $sformatf("saturating flow of way 0 in bank %0d", 2 + f));
    end
    for (int i = 0; i < 65537; i++) begin
      for (int f = 0; f < 2; f++) send_at(sat[f], sat_time + 32'(i % 16), 0, (i == 0) ? int'(VERDICT_NEW) : int'(VERDICT_MATCH));
      while (send_queue.size() > 256) @(posedge clk_core);
    end
    for (int f = 0; f < 2; f++) send_at(sat[f], sat_time + 32'd64 + 32'(f), 1, int'(VERDICT_MATCH));
    drain(200000);

    check_counters();
    if (count_over == 0 || saturated_results < 5) fail("bench: window cases set no over_limit or too few saturated");

    busy_bank_after_reset();
    busy_bank_shift_write();
  endtask

  // TEST: WINDOW, BUSY BANK
  localparam int BUSY_BANK = 2;
  localparam int BUSY_ROUNDS = 4;
  localparam int BUSY_FIRST_WINDOW = 18000;
  localparam int BUSY_WRITE_CYCLES = 5000;
  localparam int BUSY_SPREAD_MIN = 13000;
  localparam int BUSY_SPREAD_MAX = 15000;

  // One flow in every bucket of a bank, in bucket order
  function automatic void bank_flows(input int bank, input string name, output item_t items [$]);
    spec_t by_bucket [BUCKETS];
    bit filled [BUCKETS];
    spec_t s;
    logic [31:0] crc;
    int remaining;
    for (int k = 0; k < BUCKETS; k++) filled[k] = 1'b0;
    remaining = BUCKETS;
    while (remaining > 0) begin
      s = class_flow($urandom_range(0, 7));
      crc = crc_bytewise(spec_key(s));
      if (crc[1:0] == 2'(bank) && !filled[crc[9:2]]) begin
        by_bucket[crc[9:2]] = s;
        filled[crc[9:2]] = 1'b1;
        remaining--;
      end
    end
    items.delete();
    for (int k = 0; k < BUCKETS; k++) begin
      items.push_back(flow_item_of(by_bucket[k], 1'b0, 1'b1, $sformatf("%s of bucket %0d in bank %0d", name, k, bank)));
    end
  endfunction

  function automatic item_t numbered_packet(item_t item, int round);
    item_t packet;
    packet = item;
    packet.name = $sformatf("%s, packet %0d", item.name, round + 1);
    return packet;
  endfunction

  // How far the window of the reset shift lies above the window of shift code 0
  function automatic logic [WINDOW_BITS-1:0] scale_spread(logic [31:0] timestamp);
    return WINDOW_BITS'((timestamp >> 10) - (timestamp >> 5));
  endfunction

  // The bank takes one header every second cycle, so offered one a cycle it is never empty after its first header
  task automatic busy_bank_after_reset();
    item_t items [$];
    item_t first;
    int sweep_cycles;
    int transfers;
    logic [31:0] first_time;

    $display("window: bank %0d busy from the first header after a core reset, at window %0d", BUSY_BANK, BUSY_FIRST_WINDOW);
    drain();
    bank_flows(BUSY_BANK, "busy flow", items);
    first = make_checked_item(unique_bank_flow(0, BUSY_BANK), 1'b0, 1'b1, "first header after the core reset");
    sweep_cycles = int'(sweep_end_cycle - release_cycle);
    transfers = sweep_end_transfers;

    // reset, with the first header offered through the sweep
    core_reset_pulse(0.4, 3, 0.3);
    time_offset = 32'(BUSY_FIRST_WINDOW * 1024 + 512) - 32'(cycle + 1 + sweep_cycles);
    send(first, 0, int'(VERDICT_NEW));
    for (int round = 0; round < BUSY_ROUNDS; round++) begin
      foreach (items[k]) send(numbered_packet(items[k], round), 0, (round == 0) ? int'(VERDICT_NEW) : int'(VERDICT_MATCH));
    end
    wait_for_sweep();

    first_time = 32'(sweep_end_cycle) + time_offset;
    if (sweep_end_transfers != transfers + 1) fail("bench: the first header was not taken as the sweep ended");
    if ((first_time >> 10) != 32'(BUSY_FIRST_WINDOW)) fail($sformatf("bench: the first header was stamped in window %0d", first_time >> 10));
    $display("window: first header taken at cycle %0d, stamped %0d", sweep_end_cycle, first_time);
    drain();
    check_counters();
  endtask

  // Flows stored at the reset shift, then new flows in the same buckets at shift code 0 written with the headers coming
  task automatic busy_bank_shift_write();
    item_t items [$];
    item_t later [$];
    logic [31:0] target;
    longint start;
    int position;

    $display("window: bank %0d busy across a write of shift code 0", BUSY_BANK);
    drain();
    core_reset_pulse(0.4, 3, 0.3);
    wait_for_sweep();
    bank_flows(BUSY_BANK, "busy flow", items);
    bank_flows(BUSY_BANK, "flow after the shift write", later);

    // The stored windows lie about 14,000 above the new scale's at the write, where the step back gives age 0
    target = 32'h0400_0000;
    while (scale_spread(target) < 15'd13900 || scale_spread(target) > 15'd14100) target += 32'd32;
    time_offset = target - 32'(cycle + 1 + BUSY_WRITE_CYCLES);

    // one header elsewhere, then every bucket in turn
    send(make_checked_item(unique_bank_flow(1, (BUSY_BANK + 1) % BANKS), 1'b0, 1'b1, "header of another bank"), 0,
         int'(VERDICT_NEW));
    start = cycle;
    position = 0;
    while (cycle - start < BUSY_WRITE_CYCLES) begin
      while (send_queue.size() < 2) begin
        send(numbered_packet(items[position % BUCKETS], position / BUCKETS), 0,
             (position < BUCKETS) ? int'(VERDICT_NEW) : int'(VERDICT_MATCH));
        position++;
      end
      @(posedge clk_core);
    end

    // shift code 0 with the headers still coming
    shift_write_busy = 1'b1;
    fork
      begin
        reg_write(ADDR_WINDOW_SHIFT, 32'd0);
        shift_write_busy = 1'b0;
      end
    join_none
    while (shift_write_busy && !(write_pending && write_acked)) begin
      while (send_queue.size() < 2) begin
        send(numbered_packet(items[position % BUCKETS], position / BUCKETS), 0, int'(VERDICT_MATCH));
        position++;
      end
      @(posedge clk_core);
    end
    send_queue.delete();
    $display("window: shift code 0 acknowledged at cycle %0d, stored windows %0d above the new scale's", cycle,
             scale_spread(next_time()));
    if (scale_spread(next_time()) < 15'(BUSY_SPREAD_MIN) || scale_spread(next_time()) > 15'(BUSY_SPREAD_MAX)) begin
      fail($sformatf("bench: the stored windows lie %0d above the new scale's at the write", scale_spread(next_time())));
    end

    // new flows of the same buckets from the acknowledge on
    for (int round = 0; round < BUSY_ROUNDS; round++) begin
      foreach (later[k]) send(numbered_packet(later[k], round), 0, (round == 0) ? int'(VERDICT_NEW) : int'(VERDICT_MATCH));
    end
    drain();
    while (shift_write_busy) @(posedge clk_core);
    check_counters();
  endtask

  // TEST: REGS
  task automatic test_regs();
    logic [31:0] value;
    logic [7:0] writable [$];
    logic [7:0] unused [$];
    spec_t flows [$];
    item_t items [$];

    writable = '{ADDR_WINDOW_SHIFT, ADDR_IDLE_WINDOWS, 8'h08, 8'h09, 8'h0a, 8'h0b, 8'h0c, 8'h0d, 8'h0e, 8'h0f};
    unused = '{8'h03, 8'h04, 8'h05, 8'h06, 8'h07, 8'h14, 8'h15, 8'h1f, 8'h20, 8'h40, 8'h7f, 8'h80, 8'hc3, 8'hff};

    // reset values
    reg_read_expect(ADDR_ID, ID_VALUE);
    foreach (writable[i]) reg_read_expect(writable[i], config_default(writable[i]));
    for (int a = ADDR_RESULTS_OUT; a <= ADDR_OVER_LIMIT_OUT; a++) reg_read_expect(8'(a), 32'h0);
    foreach (unused[i]) reg_read_expect(unused[i], 32'h0);

    // writable bits
    foreach (writable[i]) begin
      reg_write(writable[i], 32'hffff_ffff);
      reg_read_expect(writable[i], config_stored(writable[i], 32'hffff_ffff));
      reg_write(writable[i], 32'h0);
      reg_read_expect(writable[i], 32'h0);
      value = $urandom;
      reg_write(writable[i], value);
      reg_read_expect(writable[i], config_stored(writable[i], value));
    end
    foreach (writable[i]) reg_read_expect(writable[i], config_value[writable[i]]);

    // read-only and unused addresses ignore writes
    reg_write(ADDR_ID, 32'h1234_5678);
    reg_read_expect(ADDR_ID, ID_VALUE);
    for (int a = ADDR_RESULTS_OUT; a <= ADDR_OVER_LIMIT_OUT; a++) begin
      reg_write(8'(a), 32'h0000_0055);
      reg_read_expect(8'(a), 32'h0);
    end
    foreach (unused[i]) begin
      reg_write(unused[i], 32'hffff_ffff);
      reg_read_expect(unused[i], 32'h0);
    end
    foreach (writable[i]) reg_write(writable[i], config_default(writable[i]));
    foreach (writable[i]) reg_read_expect(writable[i], config_default(writable[i]));

    // counters after known traffic
    make_flows(200, 15);
    reg_write(ADDR_LIMIT0 + 8'd1, 32'd2);
    fresh_bucket(3, 1, flows);
    foreach (flows[i]) items.push_back(make_checked_item(flows[i], 1'b0, 1'b1, $sformatf("counter bucket flow %0d", i)));
    foreach (items[i]) send(items[i], 2);
    foreach (items[i]) send(items[i], 0);
    foreach (items[i]) send(items[i], 1);
    queue_random(400, 3, 70);
    drain();
    check_counters();
    if (count_full == 0 || count_unparsed == 0 || count_over == 0) fail("bench: counter traffic missed a kind of result");

    // limit writes during traffic, counters read during traffic
    reg_write(ADDR_WINDOW_SHIFT, 32'd9);
    flow_count = 0;
    for (int i = 0; i < 6; i++) begin
      spec_t s;
      s = class_flow(3);
      flow_spec[i][0] = s;
      flow_spec[i][1] = reverse_spec(s, 9000 + 64 * i, 3);
      flow_item[i][0] = make_checked_item(flow_spec[i][0], 1'b0, 1'b1, $sformatf("class 3 flow %0d", i));
      flow_item[i][1] = make_checked_item(flow_spec[i][1], 1'b1, 1'b1, $sformatf("class 3 flow %0d reverse", i));
      flow_count++;
    end
    queue_random(2400, 2, 60);
    fork
      begin
        logic [31:0] limits [$];
        limits = '{32'd40, 32'd200, 32'd25, 32'd120, 32'd60};
        foreach (limits[i]) begin
          wait_cycles($urandom_range(150, 300));
          reg_write(ADDR_LIMIT0 + 8'd3, limits[i]);
          reg_read(ADDR_RESULTS_OUT, value);
          reg_read(ADDR_OVER_LIMIT_OUT, value);
          reg_read(ADDR_LIMIT0 + 8'd3, value);
        end
      end
    join
    drain();
    check_counters();
    reg_read_expect(ADDR_LIMIT0 + 8'd3, 32'd60);
    reg_write(ADDR_WINDOW_SHIFT, 32'd5);
    reg_read_expect(ADDR_WINDOW_SHIFT, 32'd5);
  endtask

  // TEST: RESET_CORE
  task automatic core_reset_mid_traffic(real assert_ns, int hold_cycles, real release_ns);
    queue_random(400, 2, 80);
    wait_cycles($urandom_range(60, 160));
    core_reset_pulse(assert_ns, hold_cycles, release_ns);
    wait_for_sweep();

    // register access in the first register cycle after the sweep
    begin
      logic [31:0] value;
      reg_read(ADDR_RESULTS_OUT, value);
    end
    wait_cycles(80);
    send_queue.delete();
    drain();
  endtask

  // Register access with a core reset at a chosen point of its handshake
  task automatic access_with_core_reset(bit write, logic [7:0] address, logic [31:0] data, int trigger, real delay_ns);
    logic [31:0] value;
    bit aborted;
    fork
      reg_access(write, address, data, value, aborted);
      begin
        case (trigger)
          0: @(posedge reg_req);
          1: @(posedge reg_ack);
          default: @(negedge reg_req);
        endcase
        #(delay_ns);
        avoid_core_edge();
        rst_core_n = 1'b0;
        wait_cycles($urandom_range(2, 12));
        #0.29;
        rst_core_n = 1'b1;
      end
    join
    if (aborted) fail("bench: access aborted");
    wait_for_sweep();
  endtask

  task automatic test_reset_core();
    real phases [$];
    real delays [$];
    logic [31:0] value;
    logic [31:0] data;
    logic [7:0] sweep_buckets [$];
    spec_t flows [$];
    item_t swept [$];

    sweep_buckets = '{8'd0, 8'd127, 8'd128, 8'd255};

    // The sweep clears the first, last and two middle buckets of every bank
    for (int b = 0; b < BANKS; b++) begin
      foreach (sweep_buckets[k]) begin
        colliding_flows(1, 2'(b), sweep_buckets[k], k, flows);
        swept.push_back(make_checked_item(flows[0], 1'(k % 2), 1'b1, $sformatf("flow in bucket %0d of bank %0d", sweep_buckets[k], b)));
      end
    end
    foreach (swept[i]) send(swept[i], 1, int'(VERDICT_NEW));
    foreach (swept[i]) send(swept[i], 1, int'(VERDICT_MATCH));
    drain();
    core_reset_pulse(0.4, 3, 0.3);
    wait_for_sweep();
    foreach (swept[i]) send(swept[i], 1, int'(VERDICT_NEW));
    drain();

    make_flows(300, 10);
    phases = '{0.001, 0.1, 0.25, 0.41, 0.5, 0.7, 0.832};
    foreach (phases[i]) core_reset_mid_traffic(phases[i] * core_period_ns / 0.833, $urandom_range(1, 10), $urandom_range(50, 800) / 1000.0 * core_period_ns);
    if (sweep_end_transfers < phases.size()) fail("bench: a sweep ended with no header offered");

    // a pulse shorter than a cycle
    queue_random(200, 2, 80);
    wait_cycles(100);
    @(posedge clk_core);
    #0.2;
    rst_core_n = 1'b0;
    #0.3;
    rst_core_n = 1'b1;
    wait_for_sweep();
    send_queue.delete();
    drain();
    check_counters();

    // writes and reads at every phase of the handshake
    delays = '{0.001, 1.1, 2.3, 3.7, 5.0, 6.4, 8.1, 10.3, 12.9, 16.0, 21.0};
    foreach (delays[i]) begin
      data = 32'($urandom_range(1, 16'hfff0));
      queue_random(300, 2, 80);
      access_with_core_reset(1'b1, ADDR_LIMIT0 + 8'd4, data, 0, delays[i]);
      reg_read(ADDR_LIMIT0 + 8'd4, value);
      if (value !== data && value !== 32'hffff) fail($sformatf("LIMIT4 read %08h after a write of %08h and a core reset", value, data));
      reg_write(ADDR_LIMIT0 + 8'd4, data);
      reg_read_expect(ADDR_LIMIT0 + 8'd4, data);
      access_with_core_reset(1'b0, ADDR_LIMIT0 + 8'd4, 32'h0, 0, delays[i]);
      access_with_core_reset(1'b0, ADDR_ID, 32'h0, 0, delays[i]);
      send_queue.delete();
      drain();
    end
    for (int trigger = 1; trigger < 3; trigger++) begin
      for (int i = 0; i < 3; i++) begin
        data = 32'($urandom_range(1, 16'hfff0));
        reg_write(ADDR_LIMIT0 + 8'd5, data);
        access_with_core_reset(1'b1, ADDR_LIMIT0 + 8'd5, data ^ 32'h0f0f, trigger, 0.4 + 1.3 * i);
        reg_read(ADDR_LIMIT0 + 8'd5, value);
        reg_write(ADDR_LIMIT0 + 8'd5, data);
        access_with_core_reset(1'b0, ADDR_LIMIT0 + 8'd5, 32'h0, trigger, 0.4 + 1.3 * i);
        reg_read_expect(ADDR_LIMIT0 + 8'd5, 32'hffff);
      end
    end

    // request raised during the reset is served after the sweep
    fork
      core_reset_pulse(0.1, 30, 0.2);
      begin
        wait_cycles(10);
        reg_read(ADDR_LIMIT0 + 8'd5, value);
      end
    join
    wait_for_sweep();
    queue_random(300, 2, 80);
    drain();
    check_counters();

    test_mode_resets();
  endtask

  // Test mode takes both resets past their two-stage synchronizers, so a core
  // release at the same phase ends the sweep exactly two cycles earlier.
  task automatic test_mode_resets();
    longint functional_cycles;
    longint bypass_cycles;
    logic [31:0] value;

    core_reset_pulse(0.3, 4, 0.45);
    wait_for_sweep();
    functional_cycles = sweep_end_cycle - release_cycle;
    wait_cycles(20);

    @(negedge clk_core);
    scan_mode = 1'b1;
    core_reset_pulse(0.3, 4, 0.45);
    wait_for_sweep();
    bypass_cycles = sweep_end_cycle - release_cycle;
    if (bypass_cycles != functional_cycles - 2) begin
      fail($sformatf("with scan_mode high the sweep ended %0d cycles after the core release, %0d without it; expected two fewer",
                     bypass_cycles, functional_cycles));
    end

    // traffic and register accesses with the resets bypassed
    core_reset_mid_traffic(0.37 * core_period_ns, 3, 0.6 * core_period_ns);
    @(negedge clk_reg);
    #0.9;
    rst_reg_n = 1'b0;
    #6.0;
    rst_reg_n = 1'b1;
    reg_read_expect(ADDR_ID, ID_VALUE);
    reg_write(ADDR_LIMIT0 + 8'd6, 32'h0123);
    reg_read_expect(ADDR_LIMIT0 + 8'd6, 32'h0123);
    queue_random(200, 2, 80);
    drain();
    check_counters();

    @(negedge clk_core);
    scan_mode = 1'b0;
    reg_read(ADDR_LIMIT0 + 8'd6, value);
    if (value !== 32'h0123) fail($sformatf("LIMIT6 read %08h after scan_mode fell, expected 00000123", value));
  endtask

  // TEST: RESET_REG
  task automatic test_reset_reg();
    real delays [$];
    logic [31:0] value;
    logic [31:0] data;
    bit aborted;

    make_flows(300, 10);
    reg_write(ADDR_LIMIT0 + 8'd1, 32'h1111);
    queue_random(5000, 3, 60);

    delays = '{0.001, 2.0, 4.9, 7.7, 10.4, 13.1, 16.6, 20.2, 24.5, 31.0, 40.0};
    foreach (delays[i]) begin
      data = 32'($urandom_range(1, 16'hfff0));
      fork
        reg_access(i % 2 == 0, ADDR_LIMIT0 + 8'd7, data, value, aborted);
        begin
          @(posedge reg_req);
          #(delays[i]);
          rst_reg_n = 1'b0;
          #(reg_period_ns * ((i % 3) + 0.6));
          rst_reg_n = 1'b1;
        end
      join

      // access in the first register cycle after the reset
      reg_read_expect(ADDR_LIMIT0 + 8'd1, 32'h1111);
      reg_read(ADDR_LIMIT0 + 8'd7, value);
      reg_write(ADDR_LIMIT0 + 8'd7, data);
      reg_read_expect(ADDR_LIMIT0 + 8'd7, data);
    end

    // register reset with no access
    wait_cycles(100);
    @(negedge clk_reg);
    #0.7;
    rst_reg_n = 1'b0;
    #5.0;
    rst_reg_n = 1'b1;
    reg_read_expect(ADDR_ID, ID_VALUE);
    drain();
    check_counters();
  endtask

  // Each class gets its own small limit, so over_limit depends on the limit an operation carries
  task automatic set_small_limits();
    for (int c = 0; c < 8; c++) reg_write(ADDR_LIMIT0 + 8'(c), 32'((5 * c + 2) % 7));
  endtask

  // TEST: BACKPRESSURE
  // Headers taken with res_ready held low, once hdr_ready has stayed low
  task automatic wait_held(string pattern);
    int low_run;
    int waited;
    low_run = 0;
    waited = 0;
    while (low_run < 200) begin
      @(posedge clk_core);
      low_run = hdr_ready ? 0 : low_run + 1;
      waited++;
      if (waited > 20000) begin
        fail($sformatf("%s: hdr_ready not held low with res_ready low", pattern));
        break;
      end
    end
    $display("backpressure: %0d headers held with %s", expect_queue.size(), pattern);
    if (expect_queue.size() < HELD_HEADERS_MIN || expect_queue.size() > HELD_HEADERS_MAX) begin
      fail($sformatf("%s: hdr_ready stayed low with %0d headers held, expected %0d to %0d",
                     pattern, expect_queue.size(), HELD_HEADERS_MIN, HELD_HEADERS_MAX));
    end
  endtask

  task automatic test_backpressure();
    longint taken_before;
    int low_run;
    int f;

    make_flows(300, 10);
    set_small_limits();

    // Headers far apart leave the front empty when the top stops taking keys, which is where the fewest are held
    ready_mode = 2;
    for (int i = 0; i < HELD_HEADERS_MAX + 4; i++) begin
      f = $urandom_range(0, flow_count - 1);
      send(flow_item[f][i % 2], 24);
    end
    wait_held("headers 25 cycles apart");
    ready_mode = 0;
    drain();

    queue_random(3000, 2, 80);

    // results held until every tag is in use
    wait_cycles(100);
    ready_mode = 2;
    taken_before = headers_accepted;
    low_run = 0;
    for (int i = 0; i < 400; i++) begin
      @(posedge clk_core);
      low_run = hdr_ready ? 0 : low_run + 1;
    end
    if (low_run < 150) fail("hdr_ready not held low with res_ready low and every tag in use");
    $display("backpressure: %0d headers taken while results were held, %0d outstanding",
             headers_accepted - taken_before, expect_queue.size());
    if (expect_queue.size() < HELD_HEADERS_MIN || expect_queue.size() > HELD_HEADERS_MAX) begin
      fail($sformatf("hdr_ready held low with %0d headers outstanding, expected %0d to %0d",
                     expect_queue.size(), HELD_HEADERS_MIN, HELD_HEADERS_MAX));
    end

    // random ready
    ready_mode = 1;
    foreach (ready_percents[i]) begin
      ready_percent = ready_percents[i];
      wait_cycles(700);
    end

    // long stretches
    for (int i = 0; i < 8; i++) begin
      ready_mode = 2;
      wait_cycles($urandom_range(50, 200));
      ready_mode = 0;
      wait_cycles($urandom_range(10, 100));
    end
    ready_mode = 1;
    ready_percent = 50;
    queue_random(600, 6, 30);
    wait_sent();
    ready_mode = 0;
    drain();
    check_counters();
  endtask

  // TEST: WORKLOAD
  localparam int CODE0_CYCLES = 140000;

  task automatic test_workload();
    longint start_cycle;
    longint start_count;
    longint measured_headers;
    longint measured_cycles;
    real rate;

    make_flows(1200, 10);
    queue_random(6000, 0, 100);
    wait_cycles(500);
    start_cycle = cycle;
    start_count = headers_accepted;
    wait_cycles(4000);
    rate = real'(headers_accepted - start_count) / real'(cycle - start_cycle);
    if (send_queue.size() == 0) fail("bench: the workload ran out of headers in its measured window");
    drain();
    $display("workload: %0d new, %0d match, %0d full, %0d unparsed", verdict_count[0], verdict_count[1], verdict_count[2], verdict_count[3]);
    $display("FIGURE headers_per_cycle %0.4f", rate);
    if (rate < THROUGHPUT_BOUND) fail($sformatf("the workload took %0.4f headers per cycle, below %0.2f", rate, THROUGHPUT_BOUND));
    check_counters();

    // same traffic at shift code 0
    reg_write(ADDR_WINDOW_SHIFT, 32'd0);
    queue_random(2000, 0, 100);
    wait_cycles(500);
    start_cycle = cycle;
    start_count = headers_accepted;
    while (cycle - start_cycle < CODE0_CYCLES) begin
      if (send_queue.size() < 1000) queue_random(1000, 0, 100);
      @(posedge clk_core);
    end
    measured_headers = headers_accepted - start_count;
    measured_cycles = cycle - start_cycle;
    rate = real'(measured_headers) / real'(measured_cycles);
    drain();
    $display("workload: %0d headers in %0d cycles at shift code 0", measured_headers, measured_cycles);
    $display("FIGURE headers_per_cycle_code0 %0.4f", rate);
    if (rate < THROUGHPUT_BOUND) begin
      fail($sformatf("the workload took %0.4f headers per cycle at shift code 0, below %0.2f", rate, THROUGHPUT_BOUND));
    end
    check_counters();
  endtask

  // TEST: REVERSE
  task automatic test_reverse();
    int due_flow [$];
    int due_dir [$];
    int due_at [$];
    int flow;
    int dir;
    int found;
    item_t item;
    longint start_cycle;
    longint start_count;
    real rate;

    make_flows(1200, 10);
    set_small_limits();

    // every header's reverse follows within one to four headers
    for (int position = 0; position < 6000; position++) begin
      found = -1;
      foreach (due_at[i]) if (found < 0 && due_at[i] <= position) found = i;
      if (found >= 0) begin
        flow = due_flow[found];
        dir = due_dir[found];
        due_flow.delete(found);
        due_dir.delete(found);
        due_at.delete(found);
      end else begin
        flow = $urandom_range(0, flow_count - 1);
        dir = $urandom_range(0, 1);
        due_flow.push_back(flow);
        due_dir.push_back(1 - dir);
        due_at.push_back(position + $urandom_range(1, 4));
      end
      item = flow_item[flow][dir];
      item.data = scramble_tail(item.data, item.length);
      send(item, 0);
    end

    wait_cycles(500);
    start_cycle = cycle;
    start_count = headers_accepted;
    wait_cycles(4000);
    rate = real'(headers_accepted - start_count) / real'(cycle - start_cycle);
    if (send_queue.size() == 0) fail("bench: the reverse workload ran out of headers in its measured window");
    drain();
    $display("reverse: %0d new, %0d match, %0d full, %0d unparsed", verdict_count[0], verdict_count[1], verdict_count[2], verdict_count[3]);
    $display("FIGURE reverse_headers_per_cycle %0.4f", rate);
    check_counters();
  endtask

  // TEST: LATENCY
  task automatic test_latency();
    item_t item;
    item_t second;
    int f;

    make_flows(200, 10);

    // Isolated headers at both arrival phases, where an idle bank issues at once
    for (int i = 0; i < 40; i++) begin
      f = $urandom_range(0, flow_count - 1);
      item = flow_item[f][i % 2];
      item.probe = flow_good[f];
      item.exact_latency = flow_good[f] ? IDLE_LATENCY : UNPARSED_LATENCY;
      send(item, 30 + (i % 4));
    end
    drain();

    // a second header to the same bank two to eight cycles after the first
    for (int spacing = 1; spacing <= 8; spacing++) begin
      for (int i = 0; i < 4; i++) begin
        f = $urandom_range(0, flow_count - 1);
        while (!flow_good[f]) f = $urandom_range(0, flow_count - 1);
        item = flow_item[f][0];
        second = item;
        for (int g = 0; g < flow_count; g++) begin
          if (g != f && flow_good[g] && flow_item[g][1].bank == item.bank) second = flow_item[g][1];
        end
        item.probe = 1'b1;
        second.probe = 1'b1;
        send(item, 30);
        send(second, spacing - 1);
      end
    end
    drain();

    $display("latency: %0d probes, %0d to %0d cycles", latency_probes, latency_min, latency_max);
    $display("FIGURE idle_latency_cycles %0d", latency_max);
    if (latency_probes == 0) fail("bench: no latency probe");
    if (latency_max > LATENCY_BOUND) fail($sformatf("idle latency %0d cycles exceeds %0d", latency_max, LATENCY_BOUND));

    latency_time_jumps();
    latency_shift_code0();
    latency_late_stamps(4'd5, 32'(1000 * 1024));
    latency_late_stamps(4'd0, 32'(1000 * 32));
    latency_shift_write();
  endtask

  // LATENCY OVER TIME
  task automatic bound_begin();
    bound_on = 1'b1;
    bound_results = 0;
    bound_over = 0;
    bound_worst = 0;
    bound_worst_cycle = 0;
  endtask

  task automatic bound_end(string what);
    drain();
    bound_on = 1'b0;
    $display("latency: %s, %0d results, longest %0d cycles", what, bound_results, bound_worst);
    if (bound_results == 0) fail($sformatf("bench: no result %s", what));
    if (bound_over > 0) begin
      fail($sformatf("%0d of %0d results %s took more than %0d cycles, the longest %0d cycles for the header transferred at cycle %0d",
                     bound_over, bound_results, what, LATENCY_BOUND, bound_worst, bound_worst_cycle));
    end
  endtask

  task automatic latency_reset();
    drain();
    core_reset_pulse(0.4, 3, 0.3);
    wait_for_sweep();
  endtask

  // Parsed headers one at a time, spaced from transfer to transfer. While a shift write is in flight only flows of empty
  // buckets are sent, whose result is the same at both scales.
  task automatic spaced_headers(input int cycles, input int spacing_min, input int spacing_max, inout item_t fresh [$]);
    longint stop;
    int f;
    int gap;
    stop = cycle + longint'(cycles);
    while (cycle < stop) begin
      gap = $urandom_range(spacing_min - 1, spacing_max - 1);
      if (shift_write_busy) begin
        if (fresh.size() == 0) begin
          fail("bench: no flow of an empty bucket left for the shift write");
          return;
        end
        send(fresh.pop_front(), gap, int'(VERDICT_NEW));
      end else begin
        f = $urandom_range(0, flow_count - 1);
        while (!flow_good[f]) f = $urandom_range(0, flow_count - 1);
        send(flow_item[f][$urandom_range(0, 1)], gap);
      end
      wait_sent();
    end
  endtask

  // Parsed headers one at a time at a fixed spacing, each in the bank after the previous one's, so every bank takes
  // one operation every four headers.
  task automatic rotating_headers(input int cycles, input int spacing);
    longint stop;
    item_t item;
    logic [1:0] bank;
    stop = cycle + longint'(cycles);
    bank = 2'd0;
    while (cycle < stop) begin
      item = good_flow_item(0);
      while (item.bank != bank) item = good_flow_item(0);
      send(item, spacing - 1);
      wait_sent();
      bank = bank + 2'd1;
    end
  endtask

  // Parsed flow with a set latency
  function automatic item_t good_flow_item(int exact);
    item_t item;
    int f;
    f = $urandom_range(0, flow_count - 1);
    while (!flow_good[f]) f = $urandom_range(0, flow_count - 1);
    item = flow_item[f][$urandom_range(0, 1)];
    item.exact_latency = exact;
    return item;
  endfunction

  // Next stamp at a place in its 4,096-cycle block
  task automatic wait_block_place(logic [11:0] place);
    while (next_time() % 32'd4096 != 32'(place)) @(posedge clk_core);
  endtask

  // Parsed flow with a set latency in another bank
  function automatic item_t other_bank_item(int exact, logic [1:0] bank);
    item_t item;
    item = good_flow_item(exact);
    while (item.bank == bank) item = good_flow_item(exact);
    return item;
  endfunction

  // Stamps that move the time ahead, each followed by a header that must find it moved. The first follower comes
  // before eight quiet cycles have passed, so only the dispatch itself can have moved the time.
  task automatic latency_time_jumps();
    logic [31:0] offset;
    item_t jump;
    offset = time_offset;

    // Time below 2^31, stamps from block 3 to block 12 of one 65,536-cycle span
    latency_reset();
    time_offset = 32'h1234_3000 - 32'(cycle + 1);
    send(good_flow_item(0));
    wait_sent();
    wait_cycles(100);
    time_offset = time_offset + 32'h9000;
    jump = good_flow_item(IDLE_LATENCY + 1);
    send(jump);
    send(other_bank_item(IDLE_LATENCY, jump.bank), 4);
    wait_sent();
    wait_cycles(40);
    send(good_flow_item(IDLE_LATENCY));
    drain();

    // Time above 2^31, a step of 200 cycles within one 256-cycle span. The next header comes while only the moved time
    // has crossed into the next block, and is stamped in the block after that.
    latency_reset();
    time_offset = 32'h9876_4e00 - 32'(cycle + 1);
    send(good_flow_item(0));
    wait_sent();
    wait_block_place(12'hf10);
    send_at(good_flow_item(IDLE_LATENCY), next_time() + 32'd200);
    wait_sent();
    wait_block_place(12'hf9c);
    send_at(good_flow_item(IDLE_LATENCY), next_time() + 32'd4296);
    drain();

    // Time above 2^31, a step of 220 cycles within one 256-cycle span to four cycles short of the next block. Headers
    // on time follow every six cycles, so clock cannot catch up, and the last one is stamped in the block after next.
    latency_reset();
    time_offset = 32'h9876_4e00 - 32'(cycle + 1);
    send(good_flow_item(0));
    wait_sent();
    wait_block_place(12'hf20);
    jump = good_flow_item(IDLE_LATENCY);
    send_at(jump, next_time() + 32'd220);
    for (int i = 0; i < 5; i++) send(good_flow_item(0), 5);
    send_at(other_bank_item(IDLE_LATENCY, jump.bank), next_time() + 32'd4332, 5);
    drain();

    time_offset = offset;
  endtask

  // Isolated headers at shift code 0 for 150,000 cycles
  task automatic latency_shift_code0();
    item_t none [$];
    latency_reset();
    reg_write(ADDR_WINDOW_SHIFT, 32'd0);
    bound_begin();
    spaced_headers(150000, 90, 110, none);
    bound_end("at shift code 0, one header every 90 to 110 cycles for 150,000 cycles");
  endtask

  // Stamps 1,000 windows behind the transfer, then on time
  task automatic latency_late_stamps(logic [3:0] code, logic [31:0] lag);
    item_t none [$];
    logic [31:0] offset;
    latency_reset();
    if (code != 4'd5) reg_write(ADDR_WINDOW_SHIFT, 32'(code));
    offset = time_offset;
    bound_begin();
    time_offset = offset - lag;
    spaced_headers(5000, 40, 60, none);
    time_offset = offset;
    spaced_headers(5000, 40, 60, none);
    bound_end($sformatf("at shift code %0d, stamped %0d cycles late and then on time", code, lag));
  endtask

  // Shift code 12 after a first header stamped 100,000 cycles late, then code 2 written with the headers coming
  task automatic latency_shift_write();
    item_t fresh [$];
    bit used [BANKS * BUCKETS];
    spec_t s;
    logic [31:0] crc;
    logic [31:0] offset;

    // flows of buckets that no pool flow uses
    for (int i = 0; i < BANKS * BUCKETS; i++) used[i] = 1'b0;
    for (int f = 0; f < flow_count; f++) if (flow_good[f]) used[{flow_item[f][0].bucket, flow_item[f][0].bank}] = 1'b1;
    while (fresh.size() < 40) begin
      s = class_flow($urandom_range(0, 7));
      crc = crc_bytewise(spec_key(s));
      if (!used[crc[9:0]]) begin
        used[crc[9:0]] = 1'b1;
        fresh.push_back(flow_item_of(s, 1'(fresh.size() % 2), 1'b1, $sformatf("flow of an empty bucket %0d", fresh.size())));
      end
    end

    latency_reset();
    reg_write(ADDR_WINDOW_SHIFT, 32'd12);
    offset = time_offset;
    bound_begin();
    time_offset = offset - 32'd100000;
    spaced_headers(1, 15, 25, fresh);
    time_offset = offset;
    spaced_headers(20000, 15, 25, fresh);

    // Only headers sent after this may meet the write, and they go to empty buckets
    while (expect_queue.size() > 0) @(posedge clk_core);
    shift_write_busy = 1'b1;
    fork
      begin
        reg_write(ADDR_WINDOW_SHIFT, 32'd2);
        shift_write_busy = 1'b0;
      end
    join_none
    spaced_headers(5000, 15, 25, fresh);
    bound_end("from shift code 12 to code 2 with the headers coming");
  endtask

  // TEST: HELD_QUIET
  localparam int QUIET_FLOWS = 80;
  localparam int QUIET_HELD = 70;
  localparam int QUIET_CLASS = 2;
  localparam int QUIET_CYCLES = 416000;        // 13,000 windows of 32 cycles, past the scrub's 12,288
  localparam int QUIET_SCRUB_CYCLES = 70000;   // one scrub pass takes at most 65,536 cycles

  // Cycles are counted while hdr_ready is low, because the held headers must never fill the block
  task automatic wait_open(int count, inout int closed);
    repeat (count) begin
      @(posedge clk_core);
      if (!hdr_ready) closed++;
    end
  endtask

  task automatic test_held_quiet();
    spec_t s;
    item_t first [QUIET_FLOWS];
    item_t second [QUIET_FLOWS];
    item_t late;
    longint start;
    int closed;
    int held_from;
    logic [RESULT_BITS-1:0] word;

    // Timestamps equal the core cycle, with 32-cycle windows and the longest idle setting
    time_offset = 32'h0;
    reg_write(ADDR_WINDOW_SHIFT, 32'd0);
    reg_write(ADDR_IDLE_WINDOWS, 32'd8191);

    // one bucket per flow
    for (int f = 0; f < QUIET_FLOWS; f++) begin
      s = unique_class_flow(QUIET_CLASS);
      first[f] = flow_item_of(s, 1'b0, 1'b1, $sformatf("quiet flow %0d", f));
      s = reverse_spec(s, 20000 + 16 * f, QUIET_CLASS);
      second[f] = flow_item_of(s, 1'b1, 1'b1, $sformatf("quiet flow %0d reverse", f));
    end
    s = unique_class_flow(QUIET_CLASS + 3);
    late = flow_item_of(s, 1'b0, 1'b1, "late header");

    // first packets
    foreach (first[f]) send(first[f], 0, int'(VERDICT_NEW));
    drain();

    // second packets against a held result port
    ready_mode = 2;
    wait_cycles(2);
    result_log.delete();
    result_log_on = 1'b1;
    closed = 0;
    start = cycle;
    for (int f = 0; f < QUIET_HELD; f++) send(second[f], 0, int'(VERDICT_MATCH));
    while (send_queue.size() > 0 || offer_active) begin
      wait_open(1, closed);
      if (cycle - start > 1000) begin
        fail("held_quiet: the held headers were not taken");
        break;
      end
    end

    // The limit write marks the headers still waiting at dispatch, since dispatch samples the limit
    start = cycle;
    wait_open(200, closed);
    reg_write(ADDR_LIMIT0 + 8'(QUIET_CLASS), 32'h0);
    wait_open(QUIET_CYCLES - int'(cycle - start), closed);

    // late header on the quiet link
    send(late, 0, int'(VERDICT_NEW));
    start = cycle;
    while (offer_active || send_queue.size() > 0) begin
      wait_open(1, closed);
      if (cycle - start > 10) begin
        fail("held_quiet: the late header was not taken");
        break;
      end
    end
    wait_open(QUIET_SCRUB_CYCLES, closed);
    if (closed != 0) fail($sformatf("held_quiet: hdr_ready was low for %0d cycles with %0d headers held", closed, QUIET_HELD + 1));

    ready_mode = 0;
    drain();
    result_log_on = 1'b0;

    // Held headers match the entries of their first packets, and those dispatched after the limit write form a suffix
    if (result_log.size() != QUIET_HELD + 1) begin
      fail($sformatf("held_quiet: %0d results after the stall, expected %0d", result_log.size(), QUIET_HELD + 1));
      return;
    end
    held_from = -1;
    for (int f = 0; f < QUIET_HELD; f++) begin
      word = result_log[f];
      if (word[RES_OVER_LIMIT] && held_from < 0) held_from = f;
      if (!word[RES_OVER_LIMIT] && held_from >= 0) begin
        fail($sformatf("held_quiet: header %0d used the old limit after header %0d used the new one", f + 1, held_from + 1));
      end
      if (word[RES_VERDICT_MSB:RES_VERDICT_LSB] != VERDICT_MATCH || !word[RES_DIR_LEARNED] || word[RES_WAY] ||
          word[RES_OPP_MSB:RES_OPP_LSB] !== first[f].parse.stack) begin
        fail($sformatf("held_quiet: held header %0d of %0d%s got %s, expected MATCH in way 0 with opposite %011h",
                       f + 1, QUIET_HELD, (held_from >= 0) ? " (waited at dispatch)" : "", describe_result(word),
                       first[f].parse.stack));
      end
    end
    if (held_from < 0) begin
      fail("held_quiet: no header waited at dispatch through the quiet link");
    end else begin
      $display("held_quiet: %0d headers dispatched before the quiet link, %0d waited at dispatch", held_from, QUIET_HELD - held_from);
    end
  endtask

  // TEST: HELD_AGING
  localparam int AGING_FLOWS = 5;
  localparam int AGING_HELD = 68;
  localparam int AGING_CLASS = 4;
  localparam int AGING_QUIET_CYCLES = 352000;     // 11,000 windows with the link idle
  localparam int AGING_STALL_CYCLES = 192000;     // 6,000 windows with results held
  localparam int AGING_SCRUB_WINDOWS = 15000;
  localparam int AGING_RELEASE_CYCLES = 2000;

  // Only refused offers are counted, because hdr_ready may fall once the last header has filled the block
  task automatic wait_taken(string what, inout int refused);
    longint start;
    start = cycle;
    while (send_queue.size() > 0 || offer_active) begin
      @(posedge clk_core);
      if (offer_active && !hdr_ready) refused++;
      if (cycle - start > 1000) begin
        fail($sformatf("held_aging: %s not taken, %0d still queued", what, send_queue.size() + int'(offer_active)));
        send_queue.delete();
        break;
      end
    end
  endtask

  task automatic test_held_aging();
    spec_t s;
    item_t first [AGING_FLOWS];
    item_t second [AGING_FLOWS];
    item_t held [AGING_HELD];
    item_t sent [$];
    logic [31:0] scrub_time;
    longint start;
    int closed;
    logic [RESULT_BITS-1:0] word;
    logic [RESULT_BITS-1:0] expected;

    // reset, 32-cycle windows and the longest idle setting
    $display("held_aging: core reset and sweep");
    core_reset_pulse(0.4, 3, 0.3);
    wait_for_sweep();
    time_offset = 32'h0;
    reg_write(ADDR_WINDOW_SHIFT, 32'd0);
    reg_write(ADDR_IDLE_WINDOWS, 32'd8191);

    // The result word has no count field, so a limit of 1 makes over_limit show any count above 1
    reg_write(ADDR_LIMIT0 + 8'(AGING_CLASS), 32'd1);

    // one bucket per flow
    for (int f = 0; f < AGING_FLOWS; f++) begin
      s = unique_class_flow(AGING_CLASS);
      first[f] = flow_item_of(s, 1'b0, 1'b1, $sformatf("aging flow %0d", f));
      s = reverse_spec(s, 24000 + 16 * f, AGING_CLASS);
      second[f] = flow_item_of(s, 1'b1, 1'b1, $sformatf("aging flow %0d reverse", f));
    end
    for (int f = 0; f < AGING_HELD; f++) begin
      s = unique_class_flow(AGING_CLASS);
      held[f] = flow_item_of(s, 1'b0, 1'b1, $sformatf("held flow %0d", f));
    end

    // first packets
    $display("held_aging: first packets of %0d flows", AGING_FLOWS);
    result_log.delete();
    result_log_on = 1'b1;
    foreach (first[f]) begin
      send(first[f], 0, int'(VERDICT_NEW));
      sent.push_back(first[f]);
    end
    drain();
    scrub_time = last_timestamp + 32'(AGING_SCRUB_WINDOWS * 32);

    // quiet link
    $display("held_aging: link idle for %0d cycles", AGING_QUIET_CYCLES);
    wait_cycles(AGING_QUIET_CYCLES);

    // new flows against a held result port
    $display("held_aging: %0d new flows with res_ready low", AGING_HELD);
    ready_mode = 2;
    wait_cycles(2);
    closed = 0;
    foreach (held[f]) begin
      send(held[f], 0, int'(VERDICT_NEW));
      sent.push_back(held[f]);
    end
    wait_taken("the held headers", closed);

    // The scoreboard's age wraps at 16,384 windows, so its table is scrubbed once the first entries are 15,000 windows old
    $display("held_aging: link idle for %0d cycles with results held", AGING_STALL_CYCLES);
    start = cycle;
    wait_open(int'(scrub_time - next_time()), closed);
    table_scrub(WINDOW_BITS'(next_time() >> 5));
    wait_open(AGING_STALL_CYCLES - int'(cycle - start), closed);

    // returning flows in the other direction
    $display("held_aging: second packets of %0d flows with res_ready low", AGING_FLOWS);
    foreach (second[f]) begin
      send(second[f], 0, int'(VERDICT_NEW));
      sent.push_back(second[f]);
    end
    wait_taken("the returning headers", closed);
    if (closed != 0) begin
      fail($sformatf("held_aging: hdr_ready was low for %0d cycles with at most %0d headers held", closed, AGING_HELD + AGING_FLOWS));
    end

    // release
    $display("held_aging: results released after %0d cycles", AGING_RELEASE_CYCLES);
    wait_cycles(AGING_RELEASE_CYCLES);
    ready_mode = 0;
    drain();
    result_log_on = 1'b0;

    // Every header is a new flow or a flow past its idle limit, so each gets NEW in way 0 with a count of 1
    if (result_log.size() != sent.size()) begin
      fail($sformatf("held_aging: %0d results, expected %0d", result_log.size(), sent.size()));
      return;
    end
    foreach (sent[i]) begin
      if (error_count >= MAX_ERRORS) break;
      word = result_log[i];
      expected = result_word(VERDICT_NEW, 1'b0, 1'b0, 1'b1, sent[i].parse.ipv6, 1'b1, sent[i].dir, 1'b0,
                             sent[i].bank, sent[i].parse.traffic_class, STACK_UNSEEN);
      if (word !== expected) begin
        fail($sformatf("held_aging: header %0d of %0d (%s) got %s, expected %s", i + 1, sent.size(), sent[i].name,
                       describe_result(word), describe_result(expected)));
      end
    end
  endtask

  // TEST: HELD_LEAD
  localparam int LEAD_CLASS = 3;
  localparam int LEAD_HEADERS = 9;
  localparam logic [31:0] LEAD_CYCLES = 32'h0001_f800;   // 4,032 windows of 32 cycles
  localparam logic [31:0] HALF_RANGE = 32'h8000_0000;
  localparam int EMPTY_PERIOD_CYCLES = 640;
  localparam int CATCH_UP_MIN = 7 * EMPTY_PERIOD_CYCLES;
  localparam int CATCH_UP_MAX = 5200 + LATENCY_BOUND;

  // Headers sent back to back, with the cycles of their transfers and of their results
  task automatic lead_headers(input item_t items [$], input logic [31:0] times [$],
                              output longint accepted [$], output longint returned [$]);
    longint first_header;
    longint first_result;
    longint start;
    first_header = headers_accepted;
    first_result = results_taken;
    accepted.delete();
    returned.delete();
    foreach (items[i]) send_at(items[i], times[i], 0, int'(VERDICT_NEW));
    start = cycle;
    while (returned.size() < items.size()) begin
      @(posedge clk_core);
      #0.1;
      if (headers_accepted > first_header + accepted.size()) accepted.push_back(cycle);
      if (results_taken > first_result + returned.size()) returned.push_back(cycle);
      if (cycle - start > (items.size() + 1) * CATCH_UP_MAX) begin
        fail($sformatf("held_lead: %0d of %0d results after %0d cycles", returned.size(), items.size(), cycle - start));
        break;
      end
    end
  endtask

  task automatic check_catch_up(string what, longint waited);
    if (waited < CATCH_UP_MIN || waited > CATCH_UP_MAX) begin
      fail($sformatf("held_lead: %s was dispatched after %0d cycles, expected the catch-up after %0d to %0d",
                     what, waited, CATCH_UP_MIN, CATCH_UP_MAX));
    end
  endtask

  task automatic test_held_lead();
    item_t lead_item [LEAD_HEADERS];
    item_t items [$];
    logic [31:0] times [$];
    longint accepted [$];
    longint returned [$];
    logic [31:0] base;
    logic [31:0] time_now;
    longint waited;

    // 32-cycle windows, one bucket per header
    drain();
    reg_write(ADDR_WINDOW_SHIFT, 32'd0);
    for (int i = 0; i < LEAD_HEADERS; i++) begin
      lead_item[i] = make_checked_item(unique_class_flow(LEAD_CLASS), 1'(i % 2), 1'b1, $sformatf("lead header %0d", i));
    end

    // Three catch-ups in a row. The first header lies about 2^24 cycles ahead, and each of the others one cycle short of
    // half the range past the base that the one before it set, first with the base below 2^31 and then above it.
    // The second base ends in 0x1000, so the last timestamp differs from its half-range point only in bits 12 to 0.
    base = ((next_time() + 32'h0100_0000) & ~32'h1fff) | 32'h1001;
    items = {lead_item[0], lead_item[1], lead_item[2]};
    times = {base, base + HALF_RANGE - 32'd1, base - 32'd2};
    lead_headers(items, times, accepted, returned);
    if (returned.size() < 3) return;
    check_catch_up("a header about 2^24 cycles ahead of the base", returned[0] - accepted[0]);
    check_catch_up("a header 2^31 - 1 cycles past a base below 2^31", returned[1] - returned[0]);
    check_catch_up("a header 2^31 - 1 cycles past a base above 2^31", returned[2] - returned[1]);
    $display("held_lead: catch-ups after %0d, %0d and %0d cycles", returned[0] - accepted[0], returned[1] - returned[0],
             returned[2] - returned[1]);

    // just below the limit and at it
    base = base - 32'd2;
    items = {lead_item[3], lead_item[4]};
    times = {base + LEAD_CYCLES - 32'd1, base + LEAD_CYCLES};
    lead_headers(items, times, accepted, returned);
    if (returned.size() < 2) return;
    waited = returned[0] - accepted[0];
    if (waited > LATENCY_BOUND) begin
      fail($sformatf("held_lead: a header one cycle below the limit took %0d cycles, expected at most %0d", waited, LATENCY_BOUND));
    end
    waited = returned[1] - accepted[0];
    if (waited < EMPTY_PERIOD_CYCLES || waited > EMPTY_PERIOD_CYCLES + 2 * LATENCY_BOUND) begin
      fail($sformatf("held_lead: a header at the limit left %0d cycles after the one below it, expected %0d to %0d",
                     waited, EMPTY_PERIOD_CYCLES, EMPTY_PERIOD_CYCLES + 2 * LATENCY_BOUND));
    end
    $display("held_lead: header at the limit after %0d cycles", waited);

    // The pass that let the header at the limit go ended with the time at the limit
    base = base + LEAD_CYCLES;
    items = {lead_item[5]};
    times = {base + HALF_RANGE};
    lead_headers(items, times, accepted, returned);
    if (returned.size() < 1) return;
    waited = returned[0] - accepted[0];
    if (waited > LATENCY_BOUND) begin
      fail($sformatf("held_lead: a header half the range past the base took %0d cycles, expected at most %0d", waited, LATENCY_BOUND));
    end

    // The quiet link's passes bring the base up to the time, which lies above 2^31
    wait_cycles(2 * EMPTY_PERIOD_CYCLES);
    time_now = times[0] + 32'(cycle - accepted[0]);

    // A catch-up to a base above 2^31, and behind it one header that fits and one that reaches dispatch from the skid's
    // entry between one and two leads past the limit. Against the limit, bits 31 to 20 of the last timestamp are equal,
    // bits 19 and 18 higher, bits 17 and 16 equal and bits 15 to 0 lower.
    base = ((time_now + 32'h0100_0000) & ~32'h000f_ffff) | 32'h0001_4000;
    items = {lead_item[6], lead_item[7], lead_item[8]};
    times = {base, base + 32'd100, (base & ~32'h000f_ffff) | 32'h0007_0000};
    lead_headers(items, times, accepted, returned);
    if (returned.size() < 3) return;
    check_catch_up("a header about 2^24 cycles ahead of a base above 2^31", returned[0] - accepted[0]);
    waited = returned[1] - returned[0];
    if (waited > LATENCY_BOUND) begin
      fail($sformatf("held_lead: the header behind a catch-up left %0d cycles after it, expected at most %0d", waited, LATENCY_BOUND));
    end
    waited = returned[2] - returned[1];
    if (waited < 2 * EMPTY_PERIOD_CYCLES || waited > 2 * EMPTY_PERIOD_CYCLES + 2 * LATENCY_BOUND) begin
      fail($sformatf("held_lead: a header past the limit from the skid's entry left %0d cycles after the one before it, expected two passes, %0d to %0d",
                     waited, 2 * EMPTY_PERIOD_CYCLES, 2 * EMPTY_PERIOD_CYCLES + 2 * LATENCY_BOUND));
    end
    $display("held_lead: header past the limit behind a catch-up after %0d cycles", waited);
  endtask

  // TEST: PASS_RELEASE
  localparam int RELEASE_FLOWS = 40;
  localparam int RELEASE_OTHERS = 64;
  localparam int RELEASE_CLASS = 6;
  localparam int RELEASE_OTHER_CLASS = 1;
  localparam int RELEASE_SPACING = 100;
  localparam int RELEASE_LEADING = 20;
  localparam int RELEASE_AGING_CYCLES = 148500;
  localparam int RELEASE_HELD = 70;
  localparam int RELEASE_STALL_CYCLES = 33000;

  // The sample of the held time meets the stamps on time about 97,100 cycles after res_ready fell, where a header can
  // wait for the limit until a pass ends. The flows return 3,000 cycles later.
  localparam int RELEASE_RETURN_CYCLES = 100200;
  localparam logic [31:0] LATE_CYCLES = 32'd32000;  // 1,000 windows of 32 cycles

  // While a header stamped 1,000 windows late waits at dispatch, now stops 2,048 windows past its stamp, and the
  // limit stands 4,032 windows past that. After a stall of 170,000 cycles the stamps on time lie about 7,500 cycles past
  // the limit, so the first of them waits for a pass end. The flows come back 7,840 windows after their first packets.
  localparam int RELEASE_LONG_AGING_CYCLES = 73680;
  localparam int RELEASE_LONG_STALL_CYCLES = 170000;
  localparam int RELEASE_LONG_RETURN_CYCLES = 173200;
  localparam int RELEASE_WAIT_CYCLES = 300;

  // One header of the pool every 100 cycles, from transfer to transfer
  task automatic other_headers(input item_t others [$], input int count);
    for (int i = 0; i < count; i++) begin
      send(others[$urandom_range(0, others.size() - 1)], RELEASE_SPACING - 1);
      wait_sent();
    end
  endtask

  task automatic pass_release(int aging_cycles, int stall_cycles, int return_cycles, bit must_wait);
    spec_t s;
    item_t first [RELEASE_FLOWS];
    item_t second [RELEASE_FLOWS];
    item_t others [$];
    logic [31:0] offset;
    longint fall;
    longint start;
    longint returned;
    logic [RESULT_BITS-1:0] word;

    // reset, 32-cycle windows and the longest idle setting
    latency_reset();
    reg_write(ADDR_WINDOW_SHIFT, 32'd0);
    reg_write(ADDR_IDLE_WINDOWS, 32'd8191);

    // one bucket per flow, so no other flow meets a returning one
    for (int f = 0; f < RELEASE_FLOWS; f++) begin
      s = unique_class_flow(RELEASE_CLASS);
      first[f] = flow_item_of(s, 1'b0, 1'b1, $sformatf("returning flow %0d", f));
      s = reverse_spec(s, 28000 + 16 * f, RELEASE_CLASS);
      second[f] = flow_item_of(s, 1'b1, 1'b1, $sformatf("returning flow %0d reverse", f));
    end
    for (int f = 0; f < RELEASE_OTHERS; f++) begin
      s = unique_class_flow(RELEASE_OTHER_CLASS);
      others.push_back(flow_item_of(s, 1'(f % 2), 1'b1, $sformatf("other flow %0d", f)));
    end

    // first packets among other flows, stamped 1,000 windows late
    offset = time_offset;
    time_offset = offset - LATE_CYCLES;
    $display("pass_release: %0d first packets among other flows, stamped %0d cycles late", RELEASE_FLOWS, LATE_CYCLES);
    other_headers(others, RELEASE_LEADING);
    foreach (first[f]) begin
      send(first[f], RELEASE_SPACING - 1, int'(VERDICT_NEW));
      wait_sent();
    end
    other_headers(others, aging_cycles / RELEASE_SPACING);

    // held results until a header waits at dispatch
    $display("pass_release: %0d headers with res_ready low for %0d cycles", RELEASE_HELD, stall_cycles);
    ready_mode = 2;
    fall = cycle;
    for (int i = 0; i < RELEASE_HELD; i++) send(others[i % RELEASE_OTHERS], 0);
    wait_sent(1000);
    wait_cycles(stall_cycles - int'(cycle - fall));
    ready_mode = 0;
    drain();

    // stamps on time
    $display("pass_release: other flows stamped on time");
    time_offset = offset;
    bound_begin();
    while (cycle - fall < longint'(return_cycles)) other_headers(others, 1);
    while (expect_queue.size() > 0) @(posedge clk_core);
    bound_on = 1'b0;
    $display("pass_release: longest result %0d cycles, for the header transferred %0d cycles after the fall",
             bound_worst, bound_worst_cycle - fall);
    if (must_wait && bound_worst < RELEASE_WAIT_CYCLES) begin
      fail($sformatf("bench: pass_release: no header waited for a pass end after a stall of %0d cycles", stall_cycles));
    end

    // returning flows, stamped 1,000 windows late again
    $display("pass_release: %0d flows return in direction 1", RELEASE_FLOWS);
    time_offset = offset - LATE_CYCLES;
    result_log.delete();
    result_log_on = 1'b1;
    returned = results_taken;
    foreach (second[f]) begin
      send(second[f], RELEASE_SPACING - 1, int'(VERDICT_MATCH));
      wait_sent();
      start = cycle;
      while (results_taken == returned && cycle - start < 1000) @(posedge clk_core);
      returned = results_taken;
      if (result_log.size() != f + 1) begin
        fail($sformatf("pass_release: %0d results of returning flows after %0d headers", result_log.size(), f + 1));
        break;
      end

      // Each entry is less than 8,192 windows old by the flow's own timestamps
      word = result_log[f];
      if (word[RES_VERDICT_MSB:RES_VERDICT_LSB] != VERDICT_MATCH || !word[RES_DIR_LEARNED] || word[RES_WAY] ||
          word[RES_OPP_MSB:RES_OPP_LSB] !== first[f].parse.stack) begin
        fail($sformatf("pass_release: %s got %s, expected MATCH in way 0 with opposite %011h",
                       second[f].name, describe_result(word), first[f].parse.stack));
      end
    end
    drain();
    result_log_on = 1'b0;
    time_offset = offset;
  endtask

  task automatic test_pass_release();
    pass_release(RELEASE_AGING_CYCLES, RELEASE_STALL_CYCLES, RELEASE_RETURN_CYCLES, 1'b0);
    $display("pass_release: a longer stall, after which a header waits for the limit");
    pass_release(RELEASE_LONG_AGING_CYCLES, RELEASE_LONG_STALL_CYCLES, RELEASE_LONG_RETURN_CYCLES, 1'b1);
  endtask

  // TEST: STALL_GAP
  localparam int GAP_LEADING = 200;
  localparam int GAP_HELD = 70;
  localparam int GAP_AFTER_CYCLES = 90000;     // past the 82,943 cycles that a sample waits to go under the limit
  localparam int GAP_CATCH_UP_CYCLES = 5400;   // after a stall of 2,048 windows or more a header may wait this long
  localparam int GAP_QUIET_CYCLES = 20000;
  localparam int GAP_LONE_CYCLES = 20000;

  // Headers without contention after a stall of results, one every spacing_min to spacing_max cycles, or at a fixed
  // spacing in each bank in turn when rotate is set. Those transferred in the first free_cycles after the drain are
  // not held to the bound, and their longest result is printed.
  task automatic stall_gap(string what, logic [31:0] lag, int stall_cycles, int free_cycles, int quiet_cycles,
                           int after_cycles, int spacing_min = 90, int spacing_max = 110, bit rotate = 1'b0);
    item_t none [$];
    logic [31:0] offset;
    longint fall;
    longint drained;

    latency_reset();
    reg_write(ADDR_WINDOW_SHIFT, 32'd0);
    offset = time_offset;
    time_offset = offset - lag;

    // leading headers
    for (int i = 0; i < GAP_LEADING; i++) begin
      send(good_flow_item(0), $urandom_range(89, 109));
      wait_sent();
    end

    // held results until a header waits at dispatch
    ready_mode = 2;
    fall = cycle;
    for (int i = 0; i < GAP_HELD; i++) send(good_flow_item(0), 0);
    wait_sent(1000);
    wait_cycles(stall_cycles - int'(cycle - fall));
    ready_mode = 0;
    drain();
    drained = cycle;

    // quiet link
    time_offset = offset;
    wait_cycles(quiet_cycles);

    // headers alone, stamped on time
    if (free_cycles > 0) begin
      bound_begin();
      if (rotate) rotating_headers(free_cycles, spacing_min);
      else spaced_headers(free_cycles, spacing_min, spacing_max, none);
      while (expect_queue.size() > 0) @(posedge clk_core);
      bound_on = 1'b0;
      $display("latency: %s, %0d results in the first %0d cycles after the drain, longest %0d cycles, for the header transferred %0d cycles after the drain",
               what, bound_results, free_cycles, bound_worst, bound_worst_cycle - drained);
    end
    bound_begin();
    if (rotate) rotating_headers(after_cycles - int'(cycle - drained), spacing_min);
    else spaced_headers(after_cycles - int'(cycle - drained), spacing_min, spacing_max, none);
    bound_end(what);
  endtask

  task automatic test_stall_gap();
    make_flows(200, 10);
    stall_gap("after a stall of 33,000 cycles that follows stamps 1,000 windows late", LATE_CYCLES, 33000, 0, 0,
              GAP_AFTER_CYCLES);
    stall_gap("after a stall of 64,000 cycles with stamps on time", 32'd0, 64000, 0, 0, GAP_AFTER_CYCLES);
    stall_gap("after a stall of 100,000 cycles that follows stamps 1,000 windows late", LATE_CYCLES, 100000,
              GAP_CATCH_UP_CYCLES, 0, GAP_AFTER_CYCLES);
    stall_gap("after a stall of 130,000 cycles with stamps on time", 32'd0, 130000, GAP_CATCH_UP_CYCLES, 0,
              GAP_AFTER_CYCLES);
    stall_gap("after a stall of 192,000 cycles and a quiet link of 20,000 cycles, with stamps on time", 32'd0, 192000, 0,
              GAP_QUIET_CYCLES, GAP_QUIET_CYCLES + GAP_LONE_CYCLES);
    // Headers close enough that the four banks are seldom empty together, and then so close that each bank is empty
    // for less than nine cycles between its operations: passes must count the scrubs between operations.
    stall_gap("after a stall of 130,000 cycles with stamps on time, one header every 10 to 14 cycles", 32'd0, 130000,
              GAP_CATCH_UP_CYCLES, 0, GAP_AFTER_CYCLES, 10, 14);
    stall_gap("after a stall of 130,000 cycles with stamps on time, one header every 3 cycles in each bank in turn",
              32'd0, 130000, GAP_CATCH_UP_CYCLES, 0, GAP_AFTER_CYCLES, 3, 3, 1'b1);
  endtask

  // RUN
  initial begin
    int seed;
    real watchdog_us;

    if (!$value$plusargs("test=%s", test_name)) test_name = "parse";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    config_reset();
    for (int i = 0; i < BANKS * BUCKETS; i++) bucket_claims[i] = 0;

    // the byte-wise hash must agree with the bitwise definition
    for (int i = 0; i < 8; i++) begin
      logic [KEY_BITS-1:0] key;
      for (int w = 0; w < 10; w++) key[32 * w +: 32] = $urandom;
      if (crc_bitwise(key) !== crc_bytewise(key)) fail("bench: byte-wise CRC differs from the bitwise one");
    end

    case (test_name)
      "held_quiet": watchdog_us = 2000.0;
      "latency": watchdog_us = 2200.0;
      "window": watchdog_us = 700.0;
      "stall_gap": watchdog_us = 1200.0;
      "pass_release": watchdog_us = 800.0;
      "workload": watchdog_us = 400.0;
      "reset_core", "reset_reg", "regs": watchdog_us = 300.0;
      default: watchdog_us = 150.0;
    endcase
    fork
      begin
        #(watchdog_us * 1000.0);
        $display("BENCH FAIL watchdog: test %s still running after %0.0f us", test_name, watchdog_us);
        $finish;
      end
    join_none

    initial_reset();
    case (test_name)
      "parse": test_parse();
      "vectors": test_vectors();
      "bucket": test_bucket();
      "window": test_window();
      "regs": test_regs();
      "reset_core": test_reset_core();
      "reset_reg": test_reset_reg();
      "backpressure": test_backpressure();
      "workload": test_workload();
      "reverse": test_reverse();
      "latency": begin
        test_latency();
        $display("stall_gap: headers alone after a stall of results");
        test_stall_gap();
      end
      "held_quiet": begin
        $display("held_quiet: results held through a quiet link");
        test_held_quiet();
        $display("held_aging: entries aged past the idle limit while results are held");
        test_held_aging();
        $display("held_lead: headers at the lead and at half the time range");
        test_held_lead();
        $display("pass_release: entries that return after a header waited for the limit");
        test_pass_release();
      end
      "pass_release": test_pass_release();
      "stall_gap": test_stall_gap();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    drain();
    $display("%s: %0d headers, %0d results", test_name, headers_accepted, results_taken);
    finish_run();
  end

endmodule
