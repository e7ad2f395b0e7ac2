// Integrated clock gate, scan enable forces the clock on
module ste_clock_gate (
  input  logic  clk,
  input  logic  enable,
  input  logic  test_scan_en,
  output logic  gclk
);

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_scan_en),
    .GCLK (gclk)
  );

endmodule
