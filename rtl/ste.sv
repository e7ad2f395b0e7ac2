module ste
  import ste_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // Request channel
  input  logic                 req_valid,
  output logic                 req_ready,
  input  logic [REQ_BITS-1:0]  req_data,

  // Response channel
  output logic                 rsp_valid,
  input  logic                 rsp_ready,
  output logic [RSP_BITS-1:0]  rsp_data,

  // Event channel
  output logic                 evt_valid,
  input  logic                 evt_ready,
  output logic [EVT_BITS-1:0]  evt_data,

  // Test
  input  logic                 test_scan_en,
  input  logic                 test_mbist_mode,
  input  logic [39:0]          test_scan_in,
  output logic [39:0]          test_scan_out
);

endmodule
