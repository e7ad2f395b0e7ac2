// Bench model of the kit's 256 x 64 SRAM, with optional stuck-at and coupling faults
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

  // Stuck-at fault, set by a unit test or planted from a plusarg that names this macro.
  // With stuck_reads above 0 the fault is intermittent: it shows in that many reads that
  // it changes, then the cell works. The fault is cleared from its own countdown, so the
  // initial values stay on the declarations, where a unit test's time-0 settings cannot race them.
  /* verilator lint_off PROCASSINIT */
  reg                    stuck_enable = 1'b0;
  reg [ADDR_WIDTH-1:0]   stuck_addr = 0;
  reg [$clog2(BITS)-1:0] stuck_bit = 0;
  reg                    stuck_value = 1'b0;
  integer                stuck_reads = 0;
  /* verilator lint_on PROCASSINIT */

  // Coupling fault: a write that takes bit couple_bit of word couple_aggressor to
  // couple_value forces the same bit of word couple_victim to that value
  reg                    couple_enable = 1'b0;
  reg [ADDR_WIDTH-1:0]   couple_aggressor = 0;
  reg [ADDR_WIDTH-1:0]   couple_victim = 0;
  reg [$clog2(BITS)-1:0] couple_bit = 0;
  reg                    couple_value = 1'b0;

  // A macro inside a way is named by its way and bank (way1_result4), any other one is "nat".
  // The faults are given as +sram_fault_way1_result4=ADDR:BIT:VALUE[:READS] and
  // +sram_couple_way1_result4=AGGRESSOR:VICTIM:BIT:VALUE.
  initial begin
    string path;
    string place;
    string spec;
    int    way;
    int    bank;
    int    addr;
    int    bit_index;
    int    value;
    int    reads;
    int    victim;
    int    fields;

    path = $sformatf("%m");
    way = -1;
    bank = -1;
    for (int i = 0; i + 5 < path.len(); i++)
      if (way < 0 && path.substr(i, i + 4) == "u_way" && $sscanf(path.substr(i + 5, path.len() - 1), "%d", way) == 1)
        for (int j = i + 6; j < path.len(); j++)
          if (bank < 0 && path.getc(j) == "[")
            void'($sscanf(path.substr(j + 1, path.len() - 1), "%d", bank));
    place = way >= 0 && bank >= 0 ? $sformatf("way%0d_result%0d", way, bank) : "nat";

    if ($value$plusargs({"sram_fault_", place, "=%s"}, spec)) begin
      reads = 0;
      fields = $sscanf(spec, "%d:%d:%d:%d", addr, bit_index, value, reads);
      if (fields != 4)
        fields = $sscanf(spec, "%d:%d:%d", addr, bit_index, value);
      if (fields < 3 || addr >= WORD_DEPTH || bit_index >= BITS || value > 1)
        $fatal(1, "%m: sram_fault_%s=%s is not ADDR:BIT:VALUE[:READS]", place, spec);
      stuck_addr = ADDR_WIDTH'(addr);
      stuck_bit = $clog2(BITS)'(bit_index);
      stuck_value = value[0];
      stuck_reads = reads;
      stuck_enable = 1'b1;
      $display("%m: bit %0d of word %0d stuck at %0d (intermittent for %0d reads when above 0)", bit_index, addr, value, reads);
    end

    if ($value$plusargs({"sram_couple_", place, "=%s"}, spec)) begin
      if ($sscanf(spec, "%d:%d:%d:%d", addr, victim, bit_index, value) != 4 || addr >= WORD_DEPTH || victim >= WORD_DEPTH
          || addr == victim || bit_index >= BITS || value > 1)
        $fatal(1, "%m: sram_couple_%s=%s is not AGGRESSOR:VICTIM:BIT:VALUE", place, spec);
      couple_aggressor = ADDR_WIDTH'(addr);
      couple_victim = ADDR_WIDTH'(victim);
      couple_bit = $clog2(BITS)'(bit_index);
      couple_value = value[0];
      couple_enable = 1'b1;
      $display("%m: bit %0d of word %0d taken to %0d also sets word %0d", bit_index, addr, value, victim);
    end
  end

  function [BITS-1:0] stored(input [ADDR_WIDTH-1:0] addr);
    begin
      stored = mem[addr];
      if (stuck_enable && addr == stuck_addr)
        stored[stuck_bit] = stuck_value;
    end
  endfunction

  // An intermittent fault counts down on every read that it changes. A write also
  // puts the old word on rd_out, but nothing checks it, so writes do not count.
  always @(posedge clk)
    if (ce_in && !we_in && stuck_enable && stuck_reads > 0 && addr_in == stuck_addr
        && mem[addr_in][stuck_bit] != stuck_value) begin
      stuck_reads <= stuck_reads - 1;
      if (stuck_reads == 1)
        stuck_enable <= 1'b0;
    end

  // Read data is noise while the macro is disabled, from a private generator so that
  // the bench's own random stream does not depend on the design's activity
  reg [31:0] noise;

  initial
    noise = 32'h6d2b_79f5;

  function [31:0] next_noise(input [31:0] value);
    reg [31:0] shifted;
    begin
      shifted = value ^ (value << 13);
      shifted = shifted ^ (shifted >> 17);
      next_noise = shifted ^ (shifted << 5);
    end
  endfunction

  always @(posedge clk) begin
    noise <= next_noise(noise);
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      if (we_in && couple_enable && addr_in == couple_aggressor && wd_in[couple_bit] == couple_value
          && mem[addr_in][couple_bit] != couple_value)
        mem[couple_victim][couple_bit] <= couple_value;
      rd_out <= stored(addr_in);
    end else
      rd_out <= {(BITS + 31) / 32{noise}};
  end
endmodule
