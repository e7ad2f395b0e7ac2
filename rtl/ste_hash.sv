// Keyed Toeplitz hash of a session key into one row per way, one register stage
module ste_hash
  import ste_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    enable,
  input  logic                                    test_scan_en,
  input  logic [KEY_BITS-1:0]                     key,
  input  logic [WAYS-1:0][HASH_SECRET_BITS-1:0]   secret,
  output logic [WAYS-1:0][ROW_BITS-1:0]           rows
);

  logic [WAYS-1:0][ROW_BITS-1:0] rows_next;

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      for (int bit_index = 0; bit_index < ROW_BITS; bit_index++) begin
        rows_next[way][bit_index] = ^(key & secret[way][bit_index +: KEY_BITS]);
      end
    end
  end

  logic rows_clock;

  ste_clock_gate u_gate (
    .clk          (clk),
    .enable       (enable),
    .test_scan_en (test_scan_en),
    .gclk         (rows_clock)
  );

  always_ff @(posedge rows_clock) begin
    rows <= rows_next;
  end

endmodule
