module ste_sram_256x64
  import ste_pkg::*;
(
  input  logic          clk,
  input  logic          test_mbist_mode,

  // Functional port, straight from flops
  input  logic          ce,
  input  logic          we,
  input  logic [7:0]    addr,
  input  logic [63:0]   wdata,

  // BIST port
  input  logic          bist_ce,
  input  logic          bist_we,
  input  logic [7:0]    bist_addr,
  input  logic [63:0]   bist_wdata,

  // Read data, to be captured by a plain flop
  output logic [63:0]   rdata
);

endmodule
