// Scan flush through every chain of a netlist, from an all-X start
`timescale 1ns/1ps

`ifndef SCAN_DUT
`define SCAN_DUT ste_way
`endif

module scan_flush_tb;

  parameter int CHAINS = 8;
  parameter int CYCLES = 1000;
  parameter int SEED = 1;

  localparam real PERIOD = 10.0;

  logic               clk = 1'b0;
  logic [CHAINS-1:0]  scan_in;
  wire  [CHAINS-1:0]  scan_out;

  // Functional inputs are left open, since shifting must not depend on them
  `SCAN_DUT dut (
    .clk             (clk),
    .rst_n           (1'b0),
    .test_scan_en    (1'b1),
    .test_mbist_mode (1'b0),
    .test_scan_in    (scan_in),
    .test_scan_out   (scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  logic [CHAINS-1:0] pattern [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];
  int cycle = 0;

  always @(posedge clk) begin
    if (cycle < CYCLES) begin
      seen[cycle] = scan_out;
      cycle++;
    end
  end

  initial begin
    logic [31:0] state;

    state = SEED;
    for (int i = 0; i < CYCLES; i++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state = state * 32'd1664525 + 32'd1013904223;
        pattern[i][chain] = state[20];
      end
    end

    scan_in = pattern[0];
    for (int i = 1; i < CYCLES; i++) begin
      @(negedge clk);
      scan_in = pattern[i];
    end
    @(negedge clk);

    // A chain of L flops shows X for exactly L edges and then its own stream
    // delayed by L, so the leading unknowns give the length and the first
    // known bit the polarity
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int errors;
      logic invert;

      length = 0;
      while (length < CYCLES && seen[length][chain] !== 1'b0 && seen[length][chain] !== 1'b1) begin
        length++;
      end
      if (length >= CYCLES) begin
        $display("CHAIN %0d length none", chain);
        continue;
      end
      invert = seen[length][chain] ^ pattern[0][chain];
      errors = 0;
      for (int i = length; i < CYCLES; i++) begin
        if (seen[i][chain] !== (pattern[i - length][chain] ^ invert)) begin
          errors++;
        end
      end
      $display("CHAIN %0d length %0d inverting %0d mismatches %0d of %0d", chain, length, invert, errors,
               CYCLES - length);
    end
    $finish;
  end

endmodule
