module ste_response
  import ste_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // From the decision stage
  input  logic                 push_valid,
  input  logic [RSP_BITS-1:0]  push_data,

  // Response channel
  output logic                 rsp_valid,
  input  logic                 rsp_ready,
  output logic [RSP_BITS-1:0]  rsp_data,

  // Transfer strobe for the ingress credits
  output logic                 rsp_done,

  input  logic                 test_scan_en
);

endmodule
