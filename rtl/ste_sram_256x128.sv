// 256x128 SRAM with its BIST port mux
module ste_sram_256x128
  import ste_pkg::*;
(
  input  logic          clk,
  input  logic          test_mbist_mode,

  // Functional port, straight from flops
  input  logic          ce,
  input  logic          we,
  input  logic [7:0]    addr,
  input  logic [127:0]  wdata,

  // BIST port
  input  logic          bist_ce,
  input  logic          bist_we,
  input  logic [7:0]    bist_addr,
  input  logic [127:0]  bist_wdata,

  // Read data, to be captured by a plain flop
  output logic [127:0]  rdata
);

  logic          macro_ce;
  logic          macro_we;
  logic [7:0]    macro_addr;
  logic [127:0]  macro_wdata;

  assign macro_ce    = test_mbist_mode ? bist_ce    : ce;
  assign macro_we    = test_mbist_mode ? bist_we    : we;
  assign macro_addr  = test_mbist_mode ? bist_addr  : addr;
  assign macro_wdata = test_mbist_mode ? bist_wdata : wdata;

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (rdata)
  );

endmodule
