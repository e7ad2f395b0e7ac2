module ste_event
  import ste_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // Place reservation
  output logic [4:0]           space,
  input  logic [4:0]           reserve_count,
  input  logic [4:0]           release_count,

  // Event push, consumes one reservation
  input  logic                 push_valid,
  input  logic [EVT_BITS-1:0]  push_data,

  // Event channel
  output logic                 evt_valid,
  input  logic                 evt_ready,
  output logic [EVT_BITS-1:0]  evt_data,

  // Transfer strobe for the event counter
  output logic                 evt_done,

  input  logic                 test_scan_en
);

endmodule
