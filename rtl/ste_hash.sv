// Keyed Toeplitz hash of a session key into one row per way, one register stage.
// The walk borrows the hash for a victim's key in the cycle its READ comes back,
// and the ingress holds its head for that cycle.
module ste_hash
  import ste_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    enable,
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

  // The rows load on a data enable: the enable is the late head_move, which
  // would have to settle before a clock gate's own, earlier clock edge
  always_ff @(posedge clk) begin
    if (enable) begin
      rows <= rows_next;
    end
  end

endmodule
