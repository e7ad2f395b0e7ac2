// Netlist-simulation models of the kit SRAMs, with stuck-at faults chosen by plusargs

// Faults are given as +fault_pathN=SUFFIX +fault_addrN=A +fault_bitN=B +fault_valueN=V
// for N = 0 to 3. A macro takes fault N when its instance path ends in SUFFIX.
package mbist_fault_pkg;

  localparam int FAULTS = 4;

  int hits [FAULTS];

  function automatic void count_hit(int fault);
    hits[fault] = hits[fault] + 1;
  endfunction

  function automatic bit path_ends_with(string path, string suffix);
    if (suffix.len() == 0 || suffix.len() > path.len()) begin
      return 0;
    end
    return path.substr(path.len() - suffix.len(), path.len() - 1) == suffix;
  endfunction

endpackage

module fakeram_256x128 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  import mbist_fault_pkg::*;

  parameter BITS = 128;
  parameter WORD_DEPTH = 256;
  parameter ADDR_WIDTH = 8;
  parameter corrupt_mem_on_X_p = 1;

  output reg [BITS-1:0]   rd_out;
  input  [ADDR_WIDTH-1:0] addr_in;
  input                   we_in;
  input  [BITS-1:0]       wd_in;
  input                   clk;
  input                   ce_in;

  reg [BITS-1:0] mem [0:WORD_DEPTH-1];
  reg [BITS-1:0] stuck_mask [0:WORD_DEPTH-1];
  reg [BITS-1:0] stuck_value [0:WORD_DEPTH-1];

  // Fault lookup. The initial block declares nothing, so that %m names the macro
  // itself and not a scope inside it.
  string path;
  string suffix;
  int address;
  int bit_index;
  int value;
  int word;
  int fault;

  initial begin
    path = $sformatf("%m");
    for (word = 0; word < WORD_DEPTH; word++) begin
      stuck_mask[word] = '0;
      stuck_value[word] = '0;
    end
    for (fault = 0; fault < FAULTS; fault++) begin
      if ($value$plusargs($sformatf("fault_path%0d=%%s", fault), suffix)
          && path_ends_with(path, suffix)) begin
        if (!$value$plusargs($sformatf("fault_addr%0d=%%d", fault), address)
            || !$value$plusargs($sformatf("fault_bit%0d=%%d", fault), bit_index)
            || !$value$plusargs($sformatf("fault_value%0d=%%d", fault), value)
            || address < 0 || address >= WORD_DEPTH || bit_index < 0 || bit_index >= BITS) begin
          $display("FAULT %0d at %s: address, bit or value missing or out of range", fault, path);
        end else begin
          stuck_mask[address][bit_index] = 1'b1;
          stuck_value[address][bit_index] = value[0];
          count_hit(fault);
          $display("FAULT %0d at %s: address %0d bit %0d stuck at %0d", fault, path, address, bit_index, value);
        end
      end
    end
  end

  // Whole-word write, registered read, stuck bits applied to every read
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= (mem[addr_in] & ~stuck_mask[addr_in]) | (stuck_value[addr_in] & stuck_mask[addr_in]);
    end else
      rd_out <= {BITS{1'bx}};
  end
endmodule

module fakeram_256x64 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  import mbist_fault_pkg::*;

  parameter BITS = 64;
  parameter WORD_DEPTH = 256;
  parameter ADDR_WIDTH = 8;
  parameter corrupt_mem_on_X_p = 1;

  output reg [BITS-1:0]   rd_out;
  input  [ADDR_WIDTH-1:0] addr_in;
  input                   we_in;
  input  [BITS-1:0]       wd_in;
  input                   clk;
  input                   ce_in;

  reg [BITS-1:0] mem [0:WORD_DEPTH-1];
  reg [BITS-1:0] stuck_mask [0:WORD_DEPTH-1];
  reg [BITS-1:0] stuck_value [0:WORD_DEPTH-1];

  // Fault lookup. The initial block declares nothing, so that %m names the macro
  // itself and not a scope inside it.
  string path;
  string suffix;
  int address;
  int bit_index;
  int value;
  int word;
  int fault;

  initial begin
    path = $sformatf("%m");
    for (word = 0; word < WORD_DEPTH; word++) begin
      stuck_mask[word] = '0;
      stuck_value[word] = '0;
    end
    for (fault = 0; fault < FAULTS; fault++) begin
      if ($value$plusargs($sformatf("fault_path%0d=%%s", fault), suffix)
          && path_ends_with(path, suffix)) begin
        if (!$value$plusargs($sformatf("fault_addr%0d=%%d", fault), address)
            || !$value$plusargs($sformatf("fault_bit%0d=%%d", fault), bit_index)
            || !$value$plusargs($sformatf("fault_value%0d=%%d", fault), value)
            || address < 0 || address >= WORD_DEPTH || bit_index < 0 || bit_index >= BITS) begin
          $display("FAULT %0d at %s: address, bit or value missing or out of range", fault, path);
        end else begin
          stuck_mask[address][bit_index] = 1'b1;
          stuck_value[address][bit_index] = value[0];
          count_hit(fault);
          $display("FAULT %0d at %s: address %0d bit %0d stuck at %0d", fault, path, address, bit_index, value);
        end
      end
    end
  end

  // Whole-word write, registered read, stuck bits applied to every read
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= (mem[addr_in] & ~stuck_mask[addr_in]) | (stuck_value[addr_in] & stuck_mask[addr_in]);
    end else
      rd_out <= {BITS{1'bx}};
  end
endmodule
