// Unit testbench of the way partition against a small model of its banks
`timescale 1ns/1ps
module ste_way_tb;
  import ste_pkg::*;

  logic                     clk = 1'b0;
  logic                     rst_n = 1'b0;
  logic                     cmd_valid = 1'b0;
  logic [2:0]               cmd_op = '0;
  logic [ROW_BITS-1:0]      cmd_row = '0;
  logic [BANKS-1:0]         cmd_key_ce = '0;
  logic [BANKS-1:0]         cmd_key_we = '0;
  logic [BANK_BITS-1:0]     cmd_bank = '0;
  logic [KEY_BITS-1:0]      cmd_key = '0;
  logic [2:0]               cmd_flags = '0;
  logic [RESULT_BITS-1:0]   cmd_result = '0;
  logic                     ret_valid;
  logic                     ret_hit;
  logic [BANK_BITS-1:0]     ret_bank;
  logic [BANKS-1:0]         ret_valid_vec;
  logic [BANKS-1:0]         ret_aged_vec;
  logic [BANKS-1:0]         ret_match_vec;
  logic [BANKS-1:0]         ret_old_vec;
  logic [KEY_BITS-1:0]      ret_key;
  logic [2:0]               ret_flags;
  logic [RESULT_BITS-1:0]   ret_result;
  logic                     bist_start = 1'b0;
  logic                     bist_done;
  logic                     bist_fail;
  logic [3:0]               bist_fail_macro;
  logic [ROW_BITS-1:0]      bist_fail_addr;
  logic                     test_mbist_mode = 1'b0;
  logic [7:0]               test_scan_out;

  ste_way dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .cmd_valid       (cmd_valid),
    .cmd_op          (cmd_op),
    .cmd_row         (cmd_row),
    .cmd_key_ce      (cmd_key_ce),
    .cmd_key_we      (cmd_key_we),
    .cmd_bank        (cmd_bank),
    .cmd_key         (cmd_key),
    .cmd_flags       (cmd_flags),
    .cmd_result      (cmd_result),
    .ret_valid       (ret_valid),
    .ret_hit         (ret_hit),
    .ret_bank        (ret_bank),
    .ret_valid_vec   (ret_valid_vec),
    .ret_aged_vec    (ret_aged_vec),
    .ret_match_vec   (ret_match_vec),
    .ret_old_vec     (ret_old_vec),
    .ret_key         (ret_key),
    .ret_flags       (ret_flags),
    .ret_result      (ret_result),
    .bist_start      (bist_start),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .bist_fail_macro (bist_fail_macro),
    .bist_fail_addr  (bist_fail_addr),
    .test_scan_en    (1'b0),
    .test_mbist_mode (test_mbist_mode),
    .test_scan_in    (8'h00),
    .test_scan_out   (test_scan_out)
  );

  always #0.5 clk = ~clk;

  // Deliberately broken expectation, to show that the checks can fail
  bit  break_check = 1'b0;

  // Model of the stored words
  logic [KEY_BITS+2:0]      key_mem [BANKS][ROWS];
  logic [RESULT_BITS-1:0]   result_mem [BANKS][ROWS];
  logic [KEY_BITS-1:0]      mask_value;
  logic [KEY_BITS-1:0]      mask_bits;

  typedef struct {
    bit                    valid;
    logic [2:0]            op;
    bit                    hit;
    logic [BANK_BITS-1:0]  bank;
    logic [BANKS-1:0]      valid_vec;
    logic [BANKS-1:0]      aged_vec;
    logic [BANKS-1:0]      match_vec;
    logic [BANKS-1:0]      old_vec;
    logic [KEY_BITS-1:0]   key;
    logic [2:0]            flags;
    logic [RESULT_BITS-1:0] result;
  } expect_t;

  expect_t  expected [16];
  int       cycle = 0;
  int       errors = 0;
  int       checked = 0;
  int       op_count [8];

  // Return check, eight edges after the command register of the spine was loaded
  always @(posedge clk) begin
    automatic expect_t e = expected[cycle % 16];
    if (rst_n) begin
      if (ret_valid !== e.valid) begin
        $display("ERROR cycle %0d: ret_valid %b, expected %b", cycle, ret_valid, e.valid);
        errors++;
      end else if (e.valid) begin
        checked++;
        if (ret_hit !== e.hit || ret_bank !== e.bank || ret_valid_vec !== e.valid_vec) begin
          $display("ERROR cycle %0d op %0d: hit %b bank %0d valid %b, expected %b %0d %b",
                   cycle, e.op, ret_hit, ret_bank, ret_valid_vec, e.hit, e.bank, e.valid_vec);
          errors++;
        end
        if (ret_aged_vec !== e.aged_vec || ret_match_vec !== e.match_vec || ret_old_vec !== e.old_vec) begin
          $display("ERROR cycle %0d op %0d: aged %b match %b old %b, expected %b %b %b",
                   cycle, e.op, ret_aged_vec, ret_match_vec, ret_old_vec, e.aged_vec, e.match_vec, e.old_vec);
          errors++;
        end
        if (e.op inside {CMD_PROBE, CMD_TOUCH, CMD_READ}) begin
          if (ret_key !== e.key || ret_flags !== e.flags || ret_result !== e.result) begin
            $display("ERROR cycle %0d op %0d: key %h flags %b result %h, expected %h %b %h",
                     cycle, e.op, ret_key, ret_flags, ret_result, e.key, e.flags, e.result);
            errors++;
          end
        end
      end
    end
    expected[cycle % 16].valid = 1'b0;
    cycle++;
  end

  // Model of one command, in issue order
  function automatic expect_t model(logic [2:0] op, logic [ROW_BITS-1:0] row, logic [BANKS-1:0] we,
                                    logic [BANK_BITS-1:0] bank, logic [KEY_BITS-1:0] key,
                                    logic [2:0] flags, logic [RESULT_BITS-1:0] result);
    automatic expect_t e;
    automatic logic [KEY_BITS+2:0] word;
    automatic logic [15:0] age;
    e = '{valid: 1'b1, op: op, hit: 1'b0, bank: bank, valid_vec: '0, aged_vec: '0, match_vec: '0,
          old_vec: '0, key: key, flags: '0, result: result};
    case (op)
      CMD_PROBE, CMD_TOUCH: begin
        e.bank = '0;
        for (int b = BANKS - 1; b >= 0; b--) begin
          word = key_mem[b][row];
          e.valid_vec[b] = word[KW_VALID];
          if (word[KW_VALID] && word[KEY_BITS-1:0] == key) begin
            e.hit = 1'b1;
            e.bank = BANK_BITS'(b);
          end
        end
        if (e.hit) begin
          e.flags = key_mem[e.bank][row][KW_GENERATION:KW_VALID];
          if (op == CMD_PROBE) begin
            e.result = result_mem[e.bank][row];
          end else begin
            result_mem[e.bank][row] = result;
          end
        end
      end
      CMD_WRITE: begin
        key_mem[bank][row] = {flags, key};
        result_mem[bank][row] = result;
      end
      CMD_WRITE_KEY: begin
        key_mem[bank][row] = {flags, key};
      end
      CMD_CLEAR: begin
        for (int b = 0; b < BANKS; b++) begin
          if (we[b]) begin
            key_mem[b][row] = '0;
          end
        end
      end
      CMD_READ: begin
        word = key_mem[bank][row];
        e.valid_vec[bank] = word[KW_VALID];
        e.key = word[KEY_BITS-1:0];
        e.flags = word[KW_GENERATION:KW_VALID];
        e.result = result_mem[bank][row];
      end
      CMD_SCAN: begin
        for (int b = 0; b < BANKS; b++) begin
          word = key_mem[b][row];
          age = result[SCAN_NOW_LSB +: 16] - result_mem[b][row][RW_STAMP_LSB +: 16];
          e.valid_vec[b] = word[KW_VALID];
          e.aged_vec[b] = word[KW_VALID] && result[SCAN_AGING_BIT] && age >= result[SCAN_TIMEOUT_LSB +: 16];
          e.old_vec[b] = word[KW_VALID] && word[KW_GENERATION] == result[SCAN_OLD_GEN_BIT];
          e.match_vec[b] = e.old_vec[b] && result[SCAN_SWEEP_BIT] &&
                           ((word[KEY_BITS-1:0] ^ mask_value) & mask_bits) == '0;
        end
      end
      CMD_LOAD_MASK: begin
        if (bank == 0) begin
          mask_value = key;
        end else begin
          mask_bits = key;
        end
      end
      default: ;
    endcase
    if (break_check && op == CMD_READ) begin
      e.result[3] = ~e.result[3];
    end
    return e;
  endfunction

  // Drive one command for one cycle, as the spine register would
  task automatic issue(logic [2:0] op, logic [ROW_BITS-1:0] row, logic [BANKS-1:0] ce, logic [BANKS-1:0] we,
                       logic [BANK_BITS-1:0] bank, logic [KEY_BITS-1:0] key, logic [2:0] flags,
                       logic [RESULT_BITS-1:0] result);
    cmd_valid <= 1'b1;
    cmd_op <= op;
    cmd_row <= row;
    cmd_key_ce <= ce;
    cmd_key_we <= we;
    cmd_bank <= bank;
    cmd_key <= key;
    cmd_flags <= flags;
    cmd_result <= result;
    expected[(cycle + 7) % 16] = model(op, row, we, bank, key, flags, result);
    op_count[op]++;
    @(posedge clk);
  endtask

  task automatic idle();
    cmd_valid <= 1'b0;
    cmd_op <= 3'($urandom);
    cmd_key_ce <= '0;
    cmd_key_we <= '0;
    @(posedge clk);
  endtask

  // Stimulus pools
  logic [KEY_BITS-1:0]   keys [6];
  logic [ROW_BITS-1:0]   rows [4] = '{8'd0, 8'd1, 8'd17, 8'd255};

  function automatic logic [KEY_BITS-1:0] random_key();
    return {$urandom, $urandom, $urandom, 16'($urandom)};
  endfunction

  function automatic logic [RESULT_BITS-1:0] random_word();
    return {$urandom, $urandom};
  endfunction

  task automatic random_command();
    automatic int pick = $urandom_range(0, 99);
    automatic logic [ROW_BITS-1:0] row = rows[$urandom_range(0, 3)];
    automatic logic [BANK_BITS-1:0] bank = BANK_BITS'($urandom_range(0, BANKS - 1));
    automatic logic [BANKS-1:0] one = BANKS'(1) << bank;
    automatic logic [KEY_BITS-1:0] key = keys[$urandom_range(0, 5)];
    automatic logic [2:0] flags = {1'($urandom), 1'($urandom), ($urandom_range(0, 3) != 0)};
    automatic logic [RESULT_BITS-1:0] result = random_word();
    automatic logic [BANKS-1:0] clear_set;
    if (pick < 30) begin
      issue(CMD_PROBE, row, '1, '0, 3'($urandom), key, 3'($urandom), result);
    end else if (pick < 38) begin
      issue(CMD_TOUCH, row, '1, '0, 3'($urandom), key, 3'($urandom), result);
    end else if (pick < 52) begin
      result[RW_STAMP_LSB +: 16] = 16'($urandom_range(0, 40));
      issue(CMD_WRITE, row, one, one, bank, key, flags, result);
    end else if (pick < 56) begin
      issue(CMD_WRITE_KEY, row, one, one, bank, key, flags, result);
    end else if (pick < 62) begin
      clear_set = BANKS'($urandom);
      issue(CMD_CLEAR, row, clear_set, clear_set, bank, random_key(), 3'b111, result);
    end else if (pick < 72) begin
      issue(CMD_READ, row, one, '0, bank, random_key(), 3'($urandom), result);
    end else if (pick < 84) begin
      result[SCAN_NOW_LSB +: 16] = 16'($urandom_range(0, 60));
      result[SCAN_TIMEOUT_LSB +: 16] = 16'($urandom_range(0, 30));
      issue(CMD_SCAN, row, '1, '0, 3'($urandom), random_key(), 3'($urandom), result);
    end else if (pick < 88) begin
      if ($urandom_range(0, 1) == 0) begin
        issue(CMD_LOAD_MASK, row, '0, '0, 3'd0, keys[$urandom_range(0, 5)] ^ (random_key() & random_key()), 3'($urandom), result);
      end else begin
        issue(CMD_LOAD_MASK, row, '0, '0, 3'd1, random_key() & random_key() & random_key(), 3'($urandom), result);
      end
    end else begin
      idle();
    end
  endtask

  // Memory BIST run with faults placed in the unit models
  task automatic bist_run(logic expect_fail, logic [3:0] expect_macro, logic [ROW_BITS-1:0] expect_addr);
    automatic int wait_cycles = 0;
    bist_start <= 1'b1;
    @(posedge clk);
    bist_start <= 1'b0;
    while (!bist_done && wait_cycles < 4000) begin
      @(posedge clk);
      wait_cycles++;
    end
    $display("bist: done %b after %0d cycles, fail %b macro %0d addr %h", bist_done, wait_cycles,
             bist_fail, bist_fail_macro, bist_fail_addr);
    if (!bist_done || bist_fail !== expect_fail ||
        (expect_fail && (bist_fail_macro !== expect_macro || bist_fail_addr !== expect_addr))) begin
      $display("ERROR bist: expected fail %b macro %0d addr %h", expect_fail, expect_macro, expect_addr);
      errors++;
    end
  endtask

  initial begin
    if ($test$plusargs("break")) begin
      break_check = 1'b1;
    end
    for (int i = 0; i < 6; i++) begin
      keys[i] = random_key();
    end
    mask_value = '0;
    mask_bits = '0;
    repeat (16) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);

    // Init sweep with every bank cleared at once, then known result words
    for (int r = 0; r < ROWS; r++) begin
      issue(CMD_CLEAR, ROW_BITS'(r), '1, '1, '0, random_key(), 3'b111, '0);
    end
    foreach (rows[i]) begin
      for (int b = 0; b < BANKS; b++) begin
        issue(CMD_WRITE, rows[i], BANKS'(1) << b, BANKS'(1) << b, BANK_BITS'(b), random_key(), 3'b000, random_word());
      end
    end
    issue(CMD_LOAD_MASK, '0, '0, '0, 3'd0, '0, '0, '0);
    issue(CMD_LOAD_MASK, '0, '0, '0, 3'd1, '0, '0, '0);

    // Random traffic
    for (int i = 0; i < 20000; i++) begin
      random_command();
    end

    // Reset in mid traffic: nothing returns after it, and the next command works
    for (int i = 0; i < 5; i++) begin
      random_command();
    end
    rst_n <= 1'b0;
    cmd_valid <= 1'b0;
    foreach (expected[i]) begin
      expected[i].valid = 1'b0;
    end
    repeat (16) @(posedge clk);
    rst_n <= 1'b1;
    issue(CMD_READ, rows[0], 4'b0001, '0, '0, '0, '0, '0);
    for (int i = 0; i < 2000; i++) begin
      random_command();
    end
    idle();
    repeat (10) @(posedge clk);

    // Memory BIST, in MBIST mode set during reset
    rst_n <= 1'b0;
    test_mbist_mode <= 1'b1;
    repeat (16) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    dut.g_bank[2].u_bank.u_result_sram.u_macro.stuck_addr = 8'h5a;
    dut.g_bank[2].u_bank.u_result_sram.u_macro.stuck_bit = 6'd7;
    dut.g_bank[2].u_bank.u_result_sram.u_macro.stuck_value = 1'b1;
    dut.g_bank[2].u_bank.u_result_sram.u_macro.stuck_enable = 1'b1;
    dut.g_bank[3].u_bank.u_key_sram.u_macro.stuck_addr = 8'h5a;
    dut.g_bank[3].u_bank.u_key_sram.u_macro.stuck_bit = 7'd127;
    dut.g_bank[3].u_bank.u_key_sram.u_macro.stuck_value = 1'b1;
    dut.g_bank[3].u_bank.u_key_sram.u_macro.stuck_enable = 1'b1;
    bist_run(1'b1, 4'd3, 8'h5a);
    dut.g_bank[1].u_bank.u_key_sram.u_macro.stuck_addr = 8'h30;
    dut.g_bank[1].u_bank.u_key_sram.u_macro.stuck_bit = 7'd2;
    dut.g_bank[1].u_bank.u_key_sram.u_macro.stuck_value = 1'b0;
    dut.g_bank[1].u_bank.u_key_sram.u_macro.stuck_enable = 1'b1;
    dut.g_bank[0].u_bank.u_result_sram.u_macro.stuck_addr = 8'h20;
    dut.g_bank[0].u_bank.u_result_sram.u_macro.stuck_bit = 6'd63;
    dut.g_bank[0].u_bank.u_result_sram.u_macro.stuck_value = 1'b0;
    dut.g_bank[0].u_bank.u_result_sram.u_macro.stuck_enable = 1'b1;
    dut.g_bank[2].u_bank.u_result_sram.u_macro.stuck_enable = 1'b0;
    dut.g_bank[3].u_bank.u_key_sram.u_macro.stuck_enable = 1'b0;
    bist_run(1'b1, 4'(BANKS), 8'h20);
    dut.g_bank[1].u_bank.u_key_sram.u_macro.stuck_enable = 1'b0;
    dut.g_bank[0].u_bank.u_result_sram.u_macro.stuck_enable = 1'b0;
    bist_run(1'b0, 4'd0, 8'h00);

    $display("commands: probe %0d touch %0d write %0d clear %0d read %0d scan %0d load %0d write_key %0d, returns checked %0d",
             op_count[0], op_count[1], op_count[2], op_count[3], op_count[4], op_count[5], op_count[6],
             op_count[7], checked);
    if (errors == 0 && checked > 15000) begin
      $display("PASS ste_way_tb");
    end else begin
      $display("FAIL ste_way_tb (%0d errors)", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #200000;
    $display("FAIL ste_way_tb (watchdog)");
    $finish;
  end

endmodule
