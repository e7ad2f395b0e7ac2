module ste_mbist
  import ste_pkg::*;
#(
  parameter int MACROS = 8,
  parameter int WIDE = 4,
  parameter int WIDE_BITS = 128,
  parameter int NARROW_BITS = 64
)
(
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic                         start,
  output logic                         done,
  output logic                         fail,
  output logic [3:0]                   fail_macro,
  output logic [ROW_BITS-1:0]          fail_addr,

  // Driven into every macro's BIST port (whole-word background)
  output logic                         bist_ce,
  output logic                         bist_we,
  output logic [ROW_BITS-1:0]          bist_addr,
  output logic                         bist_data,

  // Capture flops of the macros: WIDE macros of WIDE_BITS, then the rest of NARROW_BITS
  input  logic [WIDE*WIDE_BITS-1:0]              wide_rdata,
  input  logic [(MACROS-WIDE)*NARROW_BITS-1:0]   narrow_rdata
);

endmodule
