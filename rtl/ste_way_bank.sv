// One bank of a way: key and result SRAMs, their capture flops and the per-bank compares
module ste_way_bank
  import ste_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_mbist_mode,

  // Key SRAM, straight from the way command register
  input  logic                      key_ce,
  input  logic                      key_we,
  input  logic [ROW_BITS-1:0]       key_addr,
  input  logic [KEY_WORD_BITS-1:0]  key_wdata,

  // Next value of the result SRAM driver register
  input  logic                      result_ce,
  input  logic                      result_we,
  input  logic [ROW_BITS-1:0]       result_addr,
  input  logic [RESULT_BITS-1:0]    result_wdata,

  // BIST port, whole-word background
  input  logic                      bist_ce,
  input  logic                      bist_we,
  input  logic [ROW_BITS-1:0]       bist_addr,
  input  logic                      bist_data,

  // Capture flops
  output logic [KEY_WORD_BITS-1:0]  key_word,
  output logic [RESULT_BITS-1:0]    result_word,

  // Compares on the captured words
  input  logic                      probe_load,
  input  logic [KEY_BITS-1:0]       probe_key_next,
  input  logic                      read_load,
  input  logic [KEY_BITS-1:0]       match_value,
  input  logic [KEY_BITS-1:0]       match_mask,
  input  logic                      old_generation,
  input  logic [15:0]               now,
  input  logic [15:0]               timeout,
  output logic [KEY_BITS-1:0]       read_key,
  output logic                      key_hit,
  output logic                      key_match,
  output logic                      key_old,
  output logic                      stamp_aged
);

  logic [KEY_WORD_BITS-1:0]  key_rdata;
  logic [RESULT_BITS-1:0]    result_rdata;

  // Key SRAM
  ste_sram_256x128 u_key_sram (
    .clk             (clk),
    .test_mbist_mode (test_mbist_mode),
    .ce              (key_ce),
    .we              (key_we),
    .addr            (key_addr),
    .wdata           (key_wdata),
    .bist_ce         (bist_ce),
    .bist_we         (bist_we),
    .bist_addr       (bist_addr),
    .bist_wdata      ({KEY_WORD_BITS{bist_data}}),
    .rdata           (key_rdata)
  );

  always_ff @(posedge clk) begin
    key_word <= key_rdata;
  end

  // Result SRAM driver register
  logic                    result_ce_q;
  logic                    result_we_q;
  logic [ROW_BITS-1:0]     result_addr_q;
  logic [RESULT_BITS-1:0]  result_wdata_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_ce_q <= 1'b0;
      result_we_q <= 1'b0;
    end else begin
      result_ce_q <= result_ce;
      result_we_q <= result_we;
    end
  end

  always_ff @(posedge clk) begin
    result_addr_q <= result_addr;
    result_wdata_q <= result_wdata;
  end

  // Result SRAM
  ste_sram_256x64 u_result_sram (
    .clk             (clk),
    .test_mbist_mode (test_mbist_mode),
    .ce              (result_ce_q),
    .we              (result_we_q),
    .addr            (result_addr_q),
    .wdata           (result_wdata_q),
    .bist_ce         (bist_ce),
    .bist_we         (bist_we),
    .bist_addr       (bist_addr),
    .bist_wdata      ({RESULT_BITS{bist_data}}),
    .rdata           (result_rdata)
  );

  always_ff @(posedge clk) begin
    result_word <= result_rdata;
  end

  // Each bank keeps its own copy of the probe key next to its capture flops,
  // because one register broadcasting 112 bits across all the columns missed
  // the compare stage by its wire delay alone. The copy loads only when its
  // key SRAM is read, which also keeps synthesis from merging the copies.
  logic [KEY_BITS-1:0]  probe_key;

  always_ff @(posedge clk) begin
    if (probe_load) begin
      probe_key <= probe_key_next;
    end
  end

  // Key compares
  logic  stored_valid;
  logic  stored_old;

  assign stored_valid = key_word[KW_VALID];
  assign stored_old = stored_valid & (key_word[KW_GENERATION] == old_generation);
  assign key_hit = stored_valid & (key_word[KEY_BITS-1:0] == probe_key);
  assign key_old = stored_old;

  // Mask compare, registered here so that only one bit per bank crosses the
  // columns to the way's control strip
  always_ff @(posedge clk) begin
    key_match <= stored_old & (((key_word[KEY_BITS-1:0] ^ match_value) & match_mask) == '0);
  end

  // Key word of a READ, zero from every other bank
  logic  read_select;

  always_ff @(posedge clk) begin
    read_select <= read_load;
  end

  assign read_key = key_word[KEY_BITS-1:0] & {KEY_BITS{read_select}};

  // Age of the stored stamp, modulo 2^16
  logic [15:0]  age;

  assign age = now - result_word[RESULT_BITS-1:RW_STAMP_LSB];
  assign stamp_aged = age >= timeout;

endmodule
