module ste_nat
  import ste_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // Range from the configuration; restart clears the pool
  input  logic [13:0]          range_first,
  input  logic [13:0]          range_last,
  input  logic                 restart,
  output logic                 init_busy,
  output logic [14:0]          free_count,

  // Allocation: head of the free-port queue
  output logic                 alloc_valid,
  output logic [13:0]          alloc_index,
  input  logic                 alloc_pop,
  output logic                 exhausted,

  // Return of a port
  input  logic                 free_valid,
  input  logic [13:0]          free_index,
  output logic [5:0]           free_space,

  // Memory BIST of the bitmap SRAM
  input  logic                 bist_start,
  output logic                 bist_done,
  output logic                 bist_fail,
  output logic [3:0]           bist_fail_macro,
  output logic [ROW_BITS-1:0]  bist_fail_addr,

  input  logic                 test_scan_en,
  input  logic                 test_mbist_mode
);

endmodule
