module ste_mbist_ctrl
  import ste_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mbist_mode,

  // Start from a write of 1 to MBIST_CONTROL
  input  logic                 start,

  // Engines 0 to 3 are the ways, engine 4 the NAT SRAM
  output logic [4:0]           bist_start,
  input  logic [4:0]           bist_done,
  input  logic [4:0]           bist_fail,
  input  logic [4:0][3:0]      bist_fail_macro,
  input  logic [4:0][ROW_BITS-1:0] bist_fail_addr,

  // Register values for MBIST_STATUS and MBIST_RESULT0 to 4
  output logic [63:0]          status_word,
  output logic [4:0][63:0]     result_word
);

endmodule
