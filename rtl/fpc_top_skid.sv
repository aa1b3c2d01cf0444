// Two-entry skid buffer that takes keys from the front with a registered ready.
module fpc_top_skid
  import fpc_pkg::*;
(
  input  logic                             clk_core,
  input  logic                             reset_n,

  input  logic                             key_valid,
  output logic                             key_ready,
  input  logic                             key_parsed,
  input  logic [KEY_BITS-1:0]              key_data,
  input  logic                             key_dir,
  input  logic [STACK_BITS-1:0]            key_stack,
  input  logic [CLASS_BITS-1:0]            key_class,
  input  logic [TIME_BITS-1:0]             key_timestamp,
  input  logic [BANK_BITS+BUCKET_BITS-1:0] key_hash,

  output logic                             out_valid,
  input  logic                             out_ready,
  output logic                             out_parsed,
  output logic [KEY_BITS-1:0]              out_key,
  output logic                             out_dir,
  output logic [STACK_BITS-1:0]            out_stack,
  output logic [CLASS_BITS-1:0]            out_class,
  output logic [TIME_BITS-1:0]             out_timestamp,
  output logic [BANK_BITS+BUCKET_BITS-1:0] out_hash,
  output logic                             out_from_entry,
  output logic [TIME_BITS-1:0]             entry_timestamp
);

  localparam int ENTRY_BITS = 1 + KEY_BITS + 1 + STACK_BITS + CLASS_BITS + TIME_BITS + BANK_BITS + BUCKET_BITS;

  logic [ENTRY_BITS-1:0] incoming;
  logic [ENTRY_BITS-1:0] outgoing;
  logic [ENTRY_BITS-1:0] entry0;   // oldest
  logic [ENTRY_BITS-1:0] entry1;
  logic [1:0]            count;
  logic                  transfer;
  logic                  bypass;
  logic                  push;
  logic                  pop;
  logic                  load_entry0;
  logic                  load_entry1;

  assign incoming = {key_parsed, key_data, key_dir, key_stack, key_class, key_timestamp, key_hash};

  // HANDSHAKE
  assign transfer = key_valid & key_ready;
  assign bypass = out_ready & (count == 2'd0);
  assign push = transfer & !bypass;
  assign pop = out_ready & (count != 2'd0);

  assign out_valid = (count != 2'd0) | transfer;
  assign outgoing = (count != 2'd0) ? entry0 : incoming;

  // The oldest entry's timestamp, straight from its register, for the top's
  // lead test, which the bypass from the front reaches too late.
  assign out_from_entry = count != 2'd0;
  assign entry_timestamp = entry0[BANK_BITS+BUCKET_BITS +: TIME_BITS];
  assign {out_parsed, out_key, out_dir, out_stack, out_class, out_timestamp, out_hash} = outgoing;

  // OCCUPANCY
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      count <= 2'd0;
    end else begin
      count <= count + 2'(push) - 2'(pop);
    end
  end

  // The ready flop assumes no entry leaves this cycle, so it never waits on the
  // dispatch decision. The second entry absorbs the key taken while it lags.
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      key_ready <= 1'b0;
    end else begin
      key_ready <= (count == 2'd0) | ((count == 2'd1) & !transfer);
    end
  end

  // ENTRIES
  assign load_entry0 = (push & (count == 2'd0))
                     | (push & pop & (count == 2'd1))
                     | (pop & (count == 2'd2));
  assign load_entry1 = push & (count == 2'd1) & !pop;

  always_ff @(posedge clk_core) begin
    if (load_entry0) begin
      entry0 <= (count == 2'd2) ? entry1 : incoming;
    end
  end

  always_ff @(posedge clk_core) begin
    if (load_entry1) begin
      entry1 <= incoming;
    end
  end

endmodule
