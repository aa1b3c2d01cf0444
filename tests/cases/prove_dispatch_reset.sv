// Dispatch whose operation valids are seen only in cycles in which the banks are out of reset.
module dispatch_reset_view
  import fpc_pkg::*;
  import fpc_bank_pkg::*;
(
  input  logic                                          clk_core,
  input  logic                                          reset_n,
  input  logic                                          head_valid,
  input  logic                                          head_open,
  output logic                                          head_take,
  input  logic                                          head_parsed,
  input  logic [KEY_BITS-1:0]                           head_key,
  input  logic                                          head_dir,
  input  logic [STACK_BITS-1:0]                         head_stack,
  input  logic [CLASS_BITS-1:0]                         head_class,
  input  logic [TIME_BITS-1:0]                          head_timestamp,
  input  logic [BANK_BITS-1:0]                          head_bank,
  input  logic [BUCKET_BITS-1:0]                        head_bucket,
  input  logic [SHIFT_CODE_BITS-1:0]                    window_shift,
  input  logic [IDLE_BITS-1:0]                          idle_windows,
  input  logic [7:0][LIMIT_BITS-1:0]                    limits,
  input  logic                                          tag_retire,
  output logic                                          unparsed_valid,
  output logic [TAG_BITS-1:0]                           unparsed_tag,
  output logic [BANKS-1:0]                              op_valid_seen,
  output logic [BANKS-1:0][KEY_BITS-1:0]                op_key,
  output logic [BANKS-1:0][BUCKET_BITS-1:0]             op_bucket,
  output logic [BANKS-1:0][TAG_BITS-1:0]                op_tag,
  output logic [BANKS-1:0]                              op_dir,
  output logic [BANKS-1:0][STACK_BITS-1:0]              op_stack,
  output logic [BANKS-1:0][CLASS_BITS-1:0]              op_class,
  output logic [BANKS-1:0][WINDOW_BITS-1:0]             op_window,
  output logic [BANKS-1:0][LIMIT_BITS-1:0]              op_limit,
  output logic [BANKS-1:0][IDLE_BITS-1:0]               op_idle,
  input  logic [BANKS-1:0]                              op_credit,
  output logic [BANKS-1:0]                              bank_empty,
  output logic [BANKS-1:0][$clog2(BANK_QUEUE_DEPTH+1)-1:0] credits_away
);

  logic [BANKS-1:0] op_valid;
  logic             reset_seen;

  // BANK RESET
  // Each bank takes the core reset through one register, as the top gives it. The bank's own proof shows that an
  // operation valid in a cycle of its reset changes none of its outputs.
  always_ff @(posedge clk_core) begin
    reset_seen <= reset_n;
  end

  fpc_top_dispatch u_dispatch (
    .clk_core       (clk_core),
    .reset_n        (reset_n),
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
    .window_shift   (window_shift),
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
    .bank_empty     (bank_empty),
    .credits_away   (credits_away)
  );

  assign op_valid_seen = op_valid & {BANKS{reset_seen}};

endmodule
