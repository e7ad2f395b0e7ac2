module ste_way
  import ste_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // Command from the spine
  input  logic                     cmd_valid,
  input  logic [2:0]               cmd_op,
  input  logic [ROW_BITS-1:0]      cmd_row,
  input  logic [BANKS-1:0]         cmd_key_ce,
  input  logic [BANKS-1:0]         cmd_key_we,
  input  logic [BANK_BITS-1:0]     cmd_bank,
  input  logic [KEY_BITS-1:0]      cmd_key,
  input  logic [2:0]               cmd_flags,
  input  logic [RESULT_BITS-1:0]   cmd_result,

  // Return to the spine
  output logic                     ret_valid,
  output logic                     ret_hit,
  output logic [BANK_BITS-1:0]     ret_bank,
  output logic [BANKS-1:0]         ret_valid_vec,
  output logic [BANKS-1:0]         ret_aged_vec,
  output logic [BANKS-1:0]         ret_match_vec,
  output logic [BANKS-1:0]         ret_old_vec,
  output logic [KEY_BITS-1:0]      ret_key,
  output logic [2:0]               ret_flags,
  output logic [RESULT_BITS-1:0]   ret_result,

  // Memory BIST
  input  logic                     bist_start,
  output logic                     bist_done,
  output logic                     bist_fail,
  output logic [3:0]               bist_fail_macro,
  output logic [ROW_BITS-1:0]      bist_fail_addr,

  // Test
  input  logic                     test_scan_en,
  input  logic                     test_mbist_mode,
  input  logic [7:0]               test_scan_in,
  output logic [7:0]               test_scan_out
);

endmodule
