// One cuckoo way: BANKS pairs of key and result SRAMs behind a fixed eight-edge pipeline.
// The command register (E3) drives the key SRAMs, the compare of the captured key words
// (E6) decides which result SRAM is read or written, and the return register (E9) answers
// every command exactly eight edges after the spine issued it. The BIST engine reads the
// same capture flops.
module ste_way
  import ste_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // Command from the spine
  input  logic                     cmd_valid,
  input  logic [2:0]               cmd_op,
  input  logic [ROW_BITS-1:0]      cmd_row,
  input  logic [BANKS-1:0]         cmd_key_ce,
  input  logic [BANKS-1:0]         cmd_key_we,
  input  logic [BANK_BITS-1:0]     cmd_bank,
  input  logic [KEY_BITS-1:0]      cmd_key,
  input  logic [2:0]               cmd_flags,
  input  logic [RESULT_BITS-1:0]   cmd_result,

  // Return to the spine
  output logic                     ret_valid,
  output logic                     ret_hit,
  output logic [BANK_BITS-1:0]     ret_bank,
  output logic [BANKS-1:0]         ret_valid_vec,
  output logic [BANKS-1:0]         ret_aged_vec,
  output logic [BANKS-1:0]         ret_match_vec,
  output logic [BANKS-1:0]         ret_old_vec,
  output logic [KEY_BITS-1:0]      ret_key,
  output logic [2:0]               ret_flags,
  output logic [RESULT_BITS-1:0]   ret_result,

  // Memory BIST
  input  logic                     bist_start,
  output logic                     bist_done,
  output logic                     bist_fail,
  output logic [3:0]               bist_fail_macro,
  output logic [ROW_BITS-1:0]      bist_fail_addr,

  // Test
  input  logic                     test_scan_en,
  input  logic                     test_mbist_mode,
  input  logic [7:0]               test_scan_in,
  output logic [7:0]               test_scan_out
);


  // Command register (E3)
  logic                    e3_valid;
  logic [2:0]              e3_op;
  logic [ROW_BITS-1:0]     e3_row;
  logic [BANKS-1:0]        e3_key_ce;
  logic [BANKS-1:0]        e3_key_we;
  logic [BANK_BITS-1:0]    e3_bank;
  logic [KEY_BITS-1:0]     e3_key;
  logic [2:0]              e3_flags;
  logic [RESULT_BITS-1:0]  e3_result;

  // A CLEAR writes an all-zero key word whatever the spine sends on cmd_key and cmd_flags.
  logic  clear_word;

  assign clear_word = cmd_op == CMD_CLEAR;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e3_valid <= 1'b0;
      e3_key_ce <= '0;
      e3_key_we <= '0;
    end else begin
      e3_valid <= cmd_valid;
      e3_key_ce <= cmd_key_ce;
      e3_key_we <= cmd_key_we;
    end
  end

  always_ff @(posedge clk) begin
    e3_op <= cmd_op;
    e3_row <= cmd_row;
    e3_bank <= cmd_bank;
    e3_key <= clear_word ? '0 : cmd_key;
    e3_flags <= clear_word ? '0 : cmd_flags;
    e3_result <= cmd_result;
  end

  logic [KEY_WORD_BITS-1:0]  key_wdata;

  assign key_wdata = {{(KEY_WORD_BITS - KEY_BITS - 3){1'b0}}, e3_flags, e3_key};

  // Key SRAM read (E4)
  logic                    e4_valid;
  logic [2:0]              e4_op;
  logic [ROW_BITS-1:0]     e4_row;
  logic [BANKS-1:0]        e4_key_read;
  logic [BANK_BITS-1:0]    e4_bank;
  logic [KEY_BITS-1:0]     e4_key;
  logic [RESULT_BITS-1:0]  e4_result;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e4_valid <= 1'b0;
      e4_key_read <= '0;
    end else begin
      e4_valid <= e3_valid;
      e4_key_read <= e3_key_ce & ~e3_key_we;
    end
  end

  always_ff @(posedge clk) begin
    e4_op <= e3_op;
    e4_row <= e3_row;
    e4_bank <= e3_bank;
    e4_key <= e3_key;
    e4_result <= e3_result;
  end

  // Bulk-delete value and mask, loaded from the E4 register so that exactly the commands
  // issued after the LOAD_MASK see the new value in their E6 compare.
  logic                 load_value;
  logic                 load_mask;
  logic                 value_clock;
  logic                 mask_clock;
  logic [KEY_BITS-1:0]  match_value;
  logic [KEY_BITS-1:0]  match_mask;

  assign load_value = e4_valid & (e4_op == CMD_LOAD_MASK) & (e4_bank == '0);
  assign load_mask = e4_valid & (e4_op == CMD_LOAD_MASK) & (e4_bank == BANK_BITS'(1));

  ste_clock_gate u_value_gate (
    .clk          (clk),
    .enable       (load_value),
    .test_scan_en (test_scan_en),
    .gclk         (value_clock)
  );

  ste_clock_gate u_mask_gate (
    .clk          (clk),
    .enable       (load_mask),
    .test_scan_en (test_scan_en),
    .gclk         (mask_clock)
  );

  always_ff @(posedge value_clock) begin
    match_value <= e4_key;
  end

  always_ff @(posedge mask_clock) begin
    match_mask <= e4_key;
  end

  // Key capture (E5)
  logic                    e5_valid;
  logic [2:0]              e5_op;
  logic [ROW_BITS-1:0]     e5_row;
  logic [BANKS-1:0]        e5_key_read;
  logic [BANK_BITS-1:0]    e5_bank;
  logic                    e5_read_bank;
  logic [KEY_BITS-1:0]     e5_key;
  logic [RESULT_BITS-1:0]  e5_result;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e5_valid <= 1'b0;
      e5_key_read <= '0;
    end else begin
      e5_valid <= e4_valid;
      e5_key_read <= e4_key_read;
    end
  end

  always_ff @(posedge clk) begin
    e5_op <= e4_op;
    e5_row <= e4_row;
    e5_bank <= e4_bank;
    e5_read_bank <= e4_valid & (e4_op == CMD_READ) & (e4_bank < BANK_BITS'(BANKS));
    e5_key <= e4_key;
    e5_result <= e4_result;
  end

  // Banks
  logic [BANKS-1:0][KEY_WORD_BITS-1:0]  key_word;
  logic [BANKS-1:0][RESULT_BITS-1:0]    result_word;
  logic [BANKS-1:0]                     result_ce;
  logic [BANKS-1:0]                     result_we;
  logic [BANKS-1:0]                     key_hit;
  logic [BANKS-1:0]                     key_match;
  logic [BANKS-1:0][KEY_BITS-1:0]       read_key;
  logic [BANKS-1:0]                     key_old;
  logic [BANKS-1:0]                     stamp_aged;
  logic                                 bist_ce;
  logic                                 bist_we;
  logic [ROW_BITS-1:0]                  bist_addr;
  logic                                 bist_data;
  logic [15:0]                          scan_now;
  logic [15:0]                          scan_timeout;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    ste_way_bank u_bank (
      .clk             (clk),
      .rst_n           (rst_n),
      .test_mbist_mode (test_mbist_mode),
      .key_ce          (e3_key_ce[b]),
      .key_we          (e3_key_we[b]),
      .key_addr        (e3_row),
      .key_wdata       (key_wdata),
      .result_ce       (result_ce[b]),
      .result_we       (result_we[b]),
      .result_addr     (e5_row),
      .result_wdata    (e5_result),
      .bist_ce         (bist_ce),
      .bist_we         (bist_we),
      .bist_addr       (bist_addr),
      .bist_data       (bist_data),
      .key_word        (key_word[b]),
      .result_word     (result_word[b]),
      .probe_load      (e4_key_read[b]),
      .probe_key_next  (e4_key),
      .match_value     (match_value),
      .match_mask      (match_mask),
      .old_generation  (e5_result[SCAN_OLD_GEN_BIT]),
      .now             (scan_now),
      .timeout         (scan_timeout),
      .key_hit         (key_hit[b]),
      .read_load       (e4_valid & (e4_op == CMD_READ) & (e4_bank == BANK_BITS'(b))),
      .read_key        (read_key[b]),
      .key_match       (key_match[b]),
      .key_old         (key_old[b]),
      .stamp_aged      (stamp_aged[b])
    );
  end

  // Compare and result SRAM decode (E6)
  logic                  probe;
  logic                  touch;
  logic                  write;
  logic                  read;
  logic                  scan;
  logic [BANKS-1:0]      bank_select;
  logic [BANKS-1:0]      hit_vector;
  logic [BANKS-1:0]      first_hit;
  logic [BANK_BITS-1:0]  hit_bank;
  logic [BANK_BITS-1:0]  word_bank;
  logic                  word_used;
  logic [2:0]            word_flags;
  logic [KEY_BITS-1:0]   return_key;

  assign probe = e5_valid & ((e5_op == CMD_PROBE) | (e5_op == CMD_TOUCH));
  assign touch = e5_valid & (e5_op == CMD_TOUCH);
  assign write = e5_valid & (e5_op == CMD_WRITE);
  assign read = e5_valid & (e5_op == CMD_READ);
  assign scan = e5_valid & (e5_op == CMD_SCAN);

  assign hit_vector = {BANKS{probe}} & e5_key_read & key_hit;
  assign first_hit = hit_vector & ~(hit_vector - BANKS'(1));

  always_comb begin
    hit_bank = '0;
    for (int b = BANKS - 1; b >= 0; b--) begin
      if (hit_vector[b]) begin
        hit_bank = BANK_BITS'(b);
      end
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_select[b] = e5_bank == BANK_BITS'(b);
    end
  end

  assign result_ce = first_hit | ({BANKS{write | read}} & bank_select) | {BANKS{scan}};
  assign result_we = ({BANKS{touch}} & first_hit) | ({BANKS{write}} & bank_select);

  // Key word returned by READ, flags of the hit or read bank
  assign word_bank = probe ? hit_bank : (e5_valid ? e5_bank : '0);
  assign word_used = read | (|hit_vector);

  logic [BANKS-1:0][2:0]           bank_flags;
  logic [BANKS-1:0]                stored_valid;
  logic [KEY_BITS-1:0]             read_word;

  for (genvar b = 0; b < BANKS; b++) begin : g_word
    assign bank_flags[b] = key_word[b][KW_GENERATION:KW_VALID];
    assign stored_valid[b] = e5_key_read[b] & key_word[b][KW_VALID];
  end

  // Each bank drives zeros unless it holds the word of a READ
  always_comb begin
    word_flags = '0;
    read_word = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (word_used && word_bank == BANK_BITS'(b)) begin
        word_flags = bank_flags[b];
      end
      read_word = read_word | read_key[b];
    end
  end

  assign return_key = e5_read_bank ? read_word : e5_key;

  logic                    e6_valid;
  logic                    e6_hit;
  logic                    e6_scan;
  logic                    e6_from_memory;
  logic [BANK_BITS-1:0]    e6_bank;
  logic [BANKS-1:0]        e6_valid_vec;
  logic [BANKS-1:0]        e6_match_gate;
  logic [BANKS-1:0]        e6_match_vec;
  logic [BANKS-1:0]        e6_old_vec;
  logic [2:0]              e6_flags;
  logic [KEY_BITS-1:0]     e6_key;
  logic [RESULT_BITS-1:0]  e6_result;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e6_valid <= 1'b0;
    end else begin
      e6_valid <= e5_valid;
    end
  end

  always_ff @(posedge clk) begin
    e6_hit <= |hit_vector;
    e6_scan <= scan;
    e6_from_memory <= read | ((|hit_vector) & ~touch);
    e6_bank <= word_bank;
    e6_valid_vec <= stored_valid;
    e6_match_gate <= {BANKS{scan & e5_result[SCAN_SWEEP_BIT]}} & e5_key_read;
    e6_old_vec <= {BANKS{scan}} & e5_key_read & key_old;
    e6_flags <= word_flags;
    e6_key <= return_key;
    e6_result <= e5_result;
  end

  // The mask compare is registered inside each bank at this edge
  assign e6_match_vec = e6_match_gate & key_match;

  // Result SRAM read (E7)
  logic                    e7_valid;
  logic                    e7_hit;
  logic                    e7_scan;
  logic                    e7_from_memory;
  logic [BANK_BITS-1:0]    e7_bank;
  logic [BANKS-1:0]        e7_valid_vec;
  logic [BANKS-1:0]        e7_match_vec;
  logic [BANKS-1:0]        e7_old_vec;
  logic [2:0]              e7_flags;
  logic [KEY_BITS-1:0]     e7_key;
  logic [RESULT_BITS-1:0]  e7_result;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e7_valid <= 1'b0;
    end else begin
      e7_valid <= e6_valid;
    end
  end

  always_ff @(posedge clk) begin
    e7_hit <= e6_hit;
    e7_scan <= e6_scan;
    e7_from_memory <= e6_from_memory;
    e7_bank <= e6_bank;
    e7_valid_vec <= e6_valid_vec;
    e7_match_vec <= e6_match_vec;
    e7_old_vec <= e6_old_vec;
    e7_flags <= e6_flags;
    e7_key <= e6_key;
    e7_result <= e6_result;
  end

  // Result capture (E8)
  logic                    e8_valid;
  logic                    e8_hit;
  logic                    e8_scan;
  logic                    e8_from_memory;
  logic [BANK_BITS-1:0]    e8_bank;
  logic [BANKS-1:0]        e8_valid_vec;
  logic [BANKS-1:0]        e8_match_vec;
  logic [BANKS-1:0]        e8_old_vec;
  logic [2:0]              e8_flags;
  logic [KEY_BITS-1:0]     e8_key;
  logic [RESULT_BITS-1:0]  e8_result;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e8_valid <= 1'b0;
    end else begin
      e8_valid <= e7_valid;
    end
  end

  always_ff @(posedge clk) begin
    e8_hit <= e7_hit;
    e8_scan <= e7_scan;
    e8_from_memory <= e7_from_memory;
    e8_bank <= e7_bank;
    e8_valid_vec <= e7_valid_vec;
    e8_match_vec <= e7_match_vec;
    e8_old_vec <= e7_old_vec;
    e8_flags <= e7_flags;
    e8_key <= e7_key;
    e8_result <= e7_result;
  end

  // Return register (E9)
  logic                    aging;
  logic [RESULT_BITS-1:0]  stored_result;

  assign aging = e8_scan & e8_result[SCAN_AGING_BIT];
  assign scan_now = e8_result[SCAN_NOW_LSB +: 16];
  assign scan_timeout = e8_result[SCAN_TIMEOUT_LSB +: 16];

  always_comb begin
    stored_result = e8_result;
    for (int b = 0; b < BANKS; b++) begin
      if (e8_from_memory && e8_bank == BANK_BITS'(b)) begin
        stored_result = result_word[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_valid <= 1'b0;
    end else begin
      ret_valid <= e8_valid;
    end
  end

  always_ff @(posedge clk) begin
    ret_hit <= e8_hit;
    ret_bank <= e8_bank;
    ret_valid_vec <= e8_valid_vec;
    ret_aged_vec <= {BANKS{aging}} & e8_valid_vec & stamp_aged;
    ret_match_vec <= e8_match_vec;
    ret_old_vec <= e8_old_vec;
    ret_key <= e8_key;
    ret_flags <= e8_flags;
    ret_result <= stored_result;
  end

  // Memory BIST over the key SRAMs (macros 0 to BANKS-1) and result SRAMs
  ste_mbist #(
    .MACROS      (2 * BANKS),
    .WIDE        (BANKS),
    .WIDE_BITS   (KEY_WORD_BITS),
    .NARROW_BITS (RESULT_BITS)
  ) u_mbist (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (bist_start),
    .done         (bist_done),
    .fail         (bist_fail),
    .fail_macro   (bist_fail_macro),
    .fail_addr    (bist_fail_addr),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .wide_rdata   (key_word),
    .narrow_rdata (result_word)
  );

  // Scan chains are stitched by the layout flow
  assign test_scan_out = '0;

endmodule
