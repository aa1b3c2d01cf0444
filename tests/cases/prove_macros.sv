// Macros of the equivalence proofs, whose pins leave the design and whose read data enters it.
module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  // A macro uses its address only while enabled and its write data only while writing, so the pins are compared
  // under those conditions alone.
  macro_pins_256x128 u_pins (
    .enable     (ce_in),
    .write      (ce_in & we_in),
    .address    (ce_in ? addr_in : 8'd0),
    .write_data ((ce_in & we_in) ? wd_in : 128'd0),
    .read_data  (rd_out)
  );

endmodule

module fakeram7_256x32 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [31:0] wd_in,
  output logic [31:0] rd_out
);

  macro_pins_256x32 u_pins (
    .enable     (ce_in),
    .write      (ce_in & we_in),
    .address    (ce_in ? addr_in : 8'd0),
    .write_data ((ce_in & we_in) ? wd_in : 32'd0),
    .read_data  (rd_out)
  );

endmodule

module fakeregfile_64x64 (
  input  logic        wclk,
  input  logic        rclk,
  input  logic        wen_in,
  input  logic        ren_in,
  input  logic [5:0]  waddr_in,
  input  logic [5:0]  raddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  macro_pins_64x64 u_pins (
    .write         (wen_in),
    .write_address (wen_in ? waddr_in : 6'd0),
    .write_mask    (wen_in ? wmask_in : 64'd0),
    .write_data    (wen_in ? (wdata_in & wmask_in) : 64'd0),
    .read          (ren_in),
    .read_address  (ren_in ? raddr_in : 6'd0),
    .read_data     (rdata_out)
  );

endmodule

// PIN BOXES
(* blackbox *)
module macro_pins_256x128 (
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);
endmodule

(* blackbox *)
module macro_pins_256x32 (
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);
endmodule

(* blackbox *)
module macro_pins_64x64 (
  input  logic        write,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_mask,
  input  logic [63:0] write_data,
  input  logic        read,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data
);
endmodule
