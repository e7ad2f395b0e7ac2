// Four-state models of the kit SRAMs: whole-word write, registered read
//
// Unlike the bench models, an unknown enable or address spoils the words
// that the access could have written, so that an X on a macro's control pins
// shows up in the data read back later.

module fakeram_256x128 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  parameter BITS = 128;
  parameter WORD_DEPTH = 256;
  parameter ADDR_WIDTH = 8;

  output reg [BITS-1:0]   rd_out;
  input  [ADDR_WIDTH-1:0] addr_in;
  input                   we_in;
  input  [BITS-1:0]       wd_in;
  input                   clk;
  input                   ce_in;

  reg [BITS-1:0] mem [0:WORD_DEPTH-1];
  integer word;

  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= {BITS{1'bx}};
    end else begin
      if (we_in !== 1'b0) begin
        if (^addr_in === 1'bx)
          for (word = 0; word < WORD_DEPTH; word = word + 1)
            mem[word] <= {BITS{1'bx}};
        else if (ce_in === 1'b1 && we_in === 1'b1)
          mem[addr_in] <= wd_in;
        else
          mem[addr_in] <= {BITS{1'bx}};
      end
      rd_out <= ce_in === 1'b1 ? mem[addr_in] : {BITS{1'bx}};
    end
  end
endmodule

module fakeram_256x64 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  parameter BITS = 64;
  parameter WORD_DEPTH = 256;
  parameter ADDR_WIDTH = 8;

  output reg [BITS-1:0]   rd_out;
  input  [ADDR_WIDTH-1:0] addr_in;
  input                   we_in;
  input  [BITS-1:0]       wd_in;
  input                   clk;
  input                   ce_in;

  reg [BITS-1:0] mem [0:WORD_DEPTH-1];
  integer word;

  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= {BITS{1'bx}};
    end else begin
      if (we_in !== 1'b0) begin
        if (^addr_in === 1'bx)
          for (word = 0; word < WORD_DEPTH; word = word + 1)
            mem[word] <= {BITS{1'bx}};
        else if (ce_in === 1'b1 && we_in === 1'b1)
          mem[addr_in] <= wd_in;
        else
          mem[addr_in] <= {BITS{1'bx}};
      end
      rd_out <= ce_in === 1'b1 ? mem[addr_in] : {BITS{1'bx}};
    end
  end
endmodule
