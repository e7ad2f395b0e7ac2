module ste_clock_gate (
  input  logic  clk,
  input  logic  enable,
  input  logic  test_scan_en,
  output logic  gclk
);

endmodule
