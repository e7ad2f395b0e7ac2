// Unit-test model of the kit macro: whole-word write, old data on a read during a write,
// random data when ce_in is low, and one optional stuck bit for the BIST tests
module fakeram_256x128 (
  output logic [127:0]  rd_out,
  input  logic [7:0]    addr_in,
  input  logic          we_in,
  input  logic [127:0]  wd_in,
  input  logic          clk,
  input  logic          ce_in
);

  logic [127:0]  mem [256];
  logic          stuck_enable = 1'b0;
  logic [7:0]    stuck_addr = '0;
  logic [6:0]    stuck_bit = '0;
  logic          stuck_value = 1'b0;

  logic [127:0]  stored;

  always_comb begin
    stored = mem[addr_in];
    if (stuck_enable && addr_in == stuck_addr) begin
      stored[stuck_bit] = stuck_value;
    end
  end

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= stored;
    end else begin
      rd_out <= {$urandom, $urandom, $urandom, $urandom};
    end
  end

endmodule
