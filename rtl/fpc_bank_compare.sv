// Compare stage of one way: key, window age and count of the way as read or as last written.
module fpc_bank_compare
  import fpc_pkg::*;
#(
  localparam int KEY_PIECES = (KEY_BITS + 15) / 16
) (
  input  logic                   clk_core,
  input  logic                   compare_load,

  input  logic                   forward,
  input  logic [KEY_PIECES-1:0]  key_piece_equal,
  input  logic [31:0]            read_rate,
  input  logic [31:0]            last_rate,
  input  logic [87:0]            stacks_word,

  input  logic                   operation_key_equal,
  input  logic                   operation_dir,
  input  logic [WINDOW_BITS-1:0] operation_window,
  input  logic [LIMIT_BITS-1:0]  operation_limit,
  input  logic [WINDOW_BITS-1:0] live_low,
  input  logic                   live_wrap,
  input  logic [WINDOW_BITS-1:0] scrub_low,
  input  logic [WINDOW_BITS-1:0] scrub_high,
  input  logic                   scrub_wrap,

  output logic                   way_match,
  output logic                   way_free,
  output logic                   way_clear,
  output logic                   way_keep,
  output logic [30:0]            way_kept_rate,
  output logic [STACK_BITS-1:0]  way_other_stack,
  output logic                   way_over_limit,
  output logic                   way_saturated,
  output logic                   way_restart,
  output logic                   way_learned
);

  logic                   read_live;
  logic                   read_current;
  logic                   read_scrub_age;
  logic [COUNT_BITS-1:0]  read_count_next;
  logic                   read_count_over_limit;
  logic                   read_count_saturates;
  logic                   last_live;
  logic                   last_current;
  logic                   last_scrub_age;
  logic [COUNT_BITS-1:0]  last_count_next;
  logic                   last_count_over_limit;
  logic                   last_count_saturates;

  logic                   live;
  logic                   current;
  logic                   scrub_age;
  logic [WINDOW_BITS-1:0] start;
  logic [COUNT_BITS-1:0]  count_next;
  logic                   count_over_limit;
  logic                   count_saturates;
  logic                   stored_key_equal;
  logic                   key_equal;
  logic                   match;
  logic                   keep;
  logic [DEPTH_BITS-1:0]  own_depth;
  logic [STACK_BITS-1:0]  other_stack;
  logic                   way_count_over_limit;
  logic                   way_count_saturates;
  logic                   way_limit_zero;

  // WAY AS READ
  fpc_bank_window u_window_read (
    .rate_word        (read_rate),
    .window           (operation_window),
    .live_low         (live_low),
    .live_wrap        (live_wrap),
    .scrub_low        (scrub_low),
    .scrub_high       (scrub_high),
    .scrub_wrap       (scrub_wrap),
    .limit            (operation_limit),
    .live             (read_live),
    .current          (read_current),
    .scrub_age        (read_scrub_age),
    .count_next       (read_count_next),
    .count_over_limit (read_count_over_limit),
    .count_saturates  (read_count_saturates)
  );

  // WAY AS LAST WRITTEN
  fpc_bank_window u_window_last (
    .rate_word        (last_rate),
    .window           (operation_window),
    .live_low         (live_low),
    .live_wrap        (live_wrap),
    .scrub_low        (scrub_low),
    .scrub_high       (scrub_high),
    .scrub_wrap       (scrub_wrap),
    .limit            (operation_limit),
    .live             (last_live),
    .current          (last_current),
    .scrub_age        (last_scrub_age),
    .count_next       (last_count_next),
    .count_over_limit (last_count_over_limit),
    .count_saturates  (last_count_saturates)
  );

  // FORWARD SELECT
  assign live = forward ? last_live : read_live;
  assign current = forward ? last_current : read_current;
  assign scrub_age = forward ? last_scrub_age : read_scrub_age;
  assign start = forward ? last_rate[RWORD_START_MSB:RWORD_START_LSB] : read_rate[RWORD_START_MSB:RWORD_START_LSB];
  assign count_next = forward ? last_count_next : read_count_next;
  assign count_over_limit = forward ? last_count_over_limit : read_count_over_limit;
  assign count_saturates = forward ? last_count_saturates : read_count_saturates;

  // KEY
  // A forwarded way holds the key of the operation two cycles ahead, whose
  // equality with this one is already known.
  assign stored_key_equal = &key_piece_equal;
  assign key_equal = forward ? operation_key_equal : stored_key_equal;
  assign match = live && key_equal;
  assign keep = match && current;

  // STACKS
  assign own_depth = operation_dir ? stacks_word[SWORD_DIR1_MSB -: DEPTH_BITS] : stacks_word[SWORD_DIR0_MSB -: DEPTH_BITS];
  assign other_stack = operation_dir ? stacks_word[SWORD_DIR0_MSB:SWORD_DIR0_LSB] : stacks_word[SWORD_DIR1_MSB:SWORD_DIR1_LSB];

  // COMPARE REGISTERS
  always_ff @(posedge clk_core) begin
    if (compare_load) begin
      way_match <= match;
      way_free <= !live;
      way_clear <= scrub_age;
      way_keep <= keep;
      way_kept_rate <= {start, count_next};
      way_other_stack <= other_stack;
      way_count_over_limit <= count_over_limit;
      way_count_saturates <= count_saturates;
      way_limit_zero <= operation_limit == '0;
      way_restart <= !keep;
      way_learned <= !match || own_depth == DEPTH_UNSEEN;
    end
  end

  // COUNT FLAGS
  // The count tests are registered apart from keep and joined after the register, because the range tests that
  // decide keep already fill the compare cycle and the merge cycle has time to spare.
  assign way_over_limit = way_keep ? way_count_over_limit : way_limit_zero;
  assign way_saturated = way_keep && way_count_saturates;

endmodule
