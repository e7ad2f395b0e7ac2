// Keyed Toeplitz hash of a session key into one row per way, one register stage.
// The walk borrows the hash for a victim's key in the cycle its READ comes back,
// and the ingress holds its head for that cycle.
module ste_hash
  import ste_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    enable,
  input  logic                                    test_scan_en,
  input  logic [KEY_BITS-1:0]                     key,
  input  logic [WAYS-1:0][HASH_SECRET_BITS-1:0]   secret,
  output logic [WAYS-1:0][ROW_BITS-1:0]           rows,

  // Victim key of the walk
  input  logic                                    walk_select,
  input  logic [KEY_BITS-1:0]                     walk_key,
  output logic [WAYS-1:0][ROW_BITS-1:0]           walk_rows
);

  logic [KEY_BITS-1:0]           hash_key;
  logic [WAYS-1:0][ROW_BITS-1:0] rows_next;

  assign hash_key = walk_select ? walk_key : key;

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      for (int bit_index = 0; bit_index < ROW_BITS; bit_index++) begin
        rows_next[way][bit_index] = ^(hash_key & secret[way][bit_index +: KEY_BITS]);
      end
    end
  end

  // The walk's rows are written straight into its lock entry
  assign walk_rows = rows_next;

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
