// In-order dispatch of keys to the bank queues with reorder tags.
module fpc_top_dispatch
  import fpc_pkg::*;
  import fpc_bank_pkg::*;
(
  input  logic                              clk_core,
  input  logic                              reset_n,

  input  logic                              head_valid,
  input  logic                              head_open,
  output logic                              head_take,
  input  logic                              head_parsed,
  input  logic [KEY_BITS-1:0]               head_key,
  input  logic                              head_dir,
  input  logic [STACK_BITS-1:0]             head_stack,
  input  logic [CLASS_BITS-1:0]             head_class,
  input  logic [TIME_BITS-1:0]              head_timestamp,
  input  logic [BANK_BITS-1:0]              head_bank,
  input  logic [BUCKET_BITS-1:0]            head_bucket,

  input  logic [SHIFT_CODE_BITS-1:0]        window_shift,
  input  logic [IDLE_BITS-1:0]              idle_windows,
  input  logic [7:0][LIMIT_BITS-1:0]        limits,

  input  logic                              tag_retire,
  output logic                              unparsed_valid,
  output logic [TAG_BITS-1:0]               unparsed_tag,

  output logic [BANKS-1:0]                  op_valid,
  output logic [BANKS-1:0][KEY_BITS-1:0]    op_key,
  output logic [BANKS-1:0][BUCKET_BITS-1:0] op_bucket,
  output logic [BANKS-1:0][TAG_BITS-1:0]    op_tag,
  output logic [BANKS-1:0]                  op_dir,
  output logic [BANKS-1:0][STACK_BITS-1:0]  op_stack,
  output logic [BANKS-1:0][CLASS_BITS-1:0]  op_class,
  output logic [BANKS-1:0][WINDOW_BITS-1:0] op_window,
  output logic [BANKS-1:0][LIMIT_BITS-1:0]  op_limit,
  output logic [BANKS-1:0][IDLE_BITS-1:0]   op_idle,
  input  logic [BANKS-1:0]                  op_credit,
  output logic [BANKS-1:0]                  spine_loads,
  output logic [BANKS-1:0]                  bank_empty,
  output logic [BANKS-1:0][$clog2(BANK_QUEUE_DEPTH+1)-1:0] credits_away
);

  localparam int CREDIT_BITS = $clog2(BANK_QUEUE_DEPTH + 1);

  logic [BANKS-1:0][CREDIT_BITS-1:0] credits;
  logic [BANKS-1:0]                  credit_available;
  logic [BANKS-1:0]                  bank_take;
  logic [TAG_BITS:0]                 tags_in_flight;
  logic [TAG_BITS-1:0]               next_tag;
  logic                              tag_free;
  logic [WINDOW_BITS-1:0]            head_window;

  logic                   dispatch_valid;
  logic                   dispatch_parsed;
  logic [BANK_BITS-1:0]   dispatch_bank;
  logic [KEY_BITS-1:0]    dispatch_key;
  logic [BUCKET_BITS-1:0] dispatch_bucket;
  logic [TAG_BITS-1:0]    dispatch_tag;
  logic                   dispatch_dir;
  logic [STACK_BITS-1:0]  dispatch_stack;
  logic [CLASS_BITS-1:0]  dispatch_class;
  logic [WINDOW_BITS-1:0] dispatch_window;
  logic [LIMIT_BITS-1:0]  dispatch_limit;
  logic [IDLE_BITS-1:0]   dispatch_idle;

  // DISPATCH DECISION
  // A credit returned by the bank is spent from the next cycle on, since the
  // bank's credit pulse arrives too late for the dispatch decision.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      credit_available[b] = credits[b] != '0;
    end
  end

  // The time base opens the head (section TIME of the top).
  assign tag_free = !tags_in_flight[TAG_BITS];
  assign head_take = head_valid & head_open & tag_free & (!head_parsed | credit_available[head_bank]);

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_take[b] = head_take & head_parsed & (head_bank == BANK_BITS'(b));
    end
  end

  // QUEUE CREDITS
  always_ff @(posedge clk_core) begin
    for (int b = 0; b < BANKS; b++) begin
      if (!reset_n) begin
        credits[b] <= CREDIT_BITS'(BANK_QUEUE_DEPTH);
      end else begin
        credits[b] <= credits[b] + CREDIT_BITS'(op_credit[b]) - CREDIT_BITS'(bank_take[b]);
      end
    end
  end

  // A bank whose credits are all home has no operation queued or on its way.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_empty[b] = credits[b] == CREDIT_BITS'(BANK_QUEUE_DEPTH);
      credits_away[b] = CREDIT_BITS'(BANK_QUEUE_DEPTH) - credits[b];
    end
  end

  // TAGS
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      next_tag <= '0;
      tags_in_flight <= '0;
    end else begin
      next_tag <= next_tag + TAG_BITS'(head_take);
      tags_in_flight <= tags_in_flight + (TAG_BITS + 1)'(head_take) - (TAG_BITS + 1)'(tag_retire);
    end
  end

  // CONFIGURATION SAMPLING
  assign head_window = WINDOW_BITS'((head_timestamp >> SHIFT_BASE) >> window_shift);

  // DISPATCH REGISTER
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      dispatch_valid <= 1'b0;
    end else begin
      dispatch_valid <= head_take;
    end
  end

  // The fields follow the head while it waits, so only the valid flop hangs
  // on the dispatch decision.
  always_ff @(posedge clk_core) begin
    if (head_valid) begin
      dispatch_parsed <= head_parsed;
      dispatch_bank <= head_bank;
      dispatch_key <= head_key;
      dispatch_bucket <= head_bucket;
      dispatch_tag <= next_tag;
      dispatch_dir <= head_dir;
      dispatch_stack <= head_stack;
      dispatch_class <= head_class;
      dispatch_window <= head_window;
      dispatch_limit <= limits[head_class];
      dispatch_idle <= idle_windows;
    end
  end

  assign unparsed_valid = dispatch_valid & !dispatch_parsed;
  assign unparsed_tag = dispatch_tag;

  // SPINE REGISTERS
  for (genvar b = 0; b < BANKS; b++) begin : g_spine
    logic spine_load;

    assign spine_load = dispatch_valid & dispatch_parsed & (dispatch_bank == BANK_BITS'(b));
    assign spine_loads[b] = spine_load;

    always_ff @(posedge clk_core) begin
      if (!reset_n) begin
        op_valid[b] <= 1'b0;
      end else begin
        op_valid[b] <= spine_load;
      end
    end

    always_ff @(posedge clk_core) begin
      if (spine_load) begin
        op_key[b] <= dispatch_key;
        op_bucket[b] <= dispatch_bucket;
        op_tag[b] <= dispatch_tag;
        op_dir[b] <= dispatch_dir;
        op_stack[b] <= dispatch_stack;
        op_class[b] <= dispatch_class;
        op_window[b] <= dispatch_window;
        op_limit[b] <= dispatch_limit;
        op_idle[b] <= dispatch_idle;
      end
    end
  end

endmodule
