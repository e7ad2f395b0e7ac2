// Unit testbench of the MBIST start pulse and the MBIST_STATUS and MBIST_RESULT words
`timescale 1ns/1ps
module ste_mbist_ctrl_tb;
  import ste_pkg::*;

  logic                      clk = 1'b0;
  logic                      rst_n = 1'b0;
  logic                      test_mbist_mode = 1'b0;
  logic                      start = 1'b0;
  logic [4:0]                bist_start;
  logic [4:0]                bist_done = '0;
  logic [4:0]                bist_fail = '0;
  logic [4:0][3:0]           bist_fail_macro = '0;
  logic [4:0][ROW_BITS-1:0]  bist_fail_addr = '0;
  logic [63:0]               status_word;
  logic [4:0][63:0]          result_word;

  ste_mbist_ctrl dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mbist_mode (test_mbist_mode),
    .start           (start),
    .bist_start      (bist_start),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .bist_fail_macro (bist_fail_macro),
    .bist_fail_addr  (bist_fail_addr),
    .status_word     (status_word),
    .result_word     (result_word)
  );

  always #0.5 clk = ~clk;

  int  errors = 0;
  int  pulses = 0;
  bit  break_check = 1'b0;

  always @(posedge clk) begin
    if (bist_start !== 5'b00000 && bist_start !== 5'b11111) begin
      $display("ERROR: bist_start %b is not one pulse to all engines", bist_start);
      errors++;
    end
    if (bist_start == 5'b11111) begin
      pulses++;
    end
  end

  task automatic pulse_start(int expect_pulses);
    pulses = 0;
    start <= 1'b1;
    @(posedge clk);
    start <= 1'b0;
    repeat (4) @(posedge clk);
    if (pulses != expect_pulses) begin
      $display("ERROR: %0d start pulses, expected %0d", pulses, expect_pulses);
      errors++;
    end
  endtask

  initial begin
    automatic logic [63:0] expect_word;
    if ($test$plusargs("break")) begin
      break_check = 1'b1;
    end
    repeat (16) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    // No start outside MBIST mode
    pulse_start(0);
    if (status_word !== '0) begin
      $display("ERROR: status %h after reset", status_word);
      errors++;
    end

    rst_n <= 1'b0;
    test_mbist_mode <= 1'b1;
    repeat (16) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    pulse_start(1);

    // Result layout, one engine after another
    for (int i = 0; i < 20; i++) begin
      bist_done <= 5'($urandom);
      bist_fail <= 5'($urandom);
      for (int e = 0; e < 5; e++) begin
        bist_fail_macro[e] <= 4'($urandom);
        bist_fail_addr[e] <= 8'($urandom);
      end
      repeat (2) @(posedge clk);
      expect_word = {51'b0, bist_fail, 3'b0, bist_done};
      if (break_check) begin
        expect_word[5] = 1'b1;
      end
      if (status_word !== expect_word) begin
        $display("ERROR: status %h, expected %h", status_word, expect_word);
        errors++;
      end
      for (int e = 0; e < 5; e++) begin
        expect_word = '0;
        expect_word[0] = bist_done[e];
        expect_word[1] = bist_fail[e];
        expect_word[11:8] = bist_fail_macro[e];
        expect_word[23:16] = bist_fail_addr[e];
        if (result_word[e] !== expect_word) begin
          $display("ERROR: result %0d %h, expected %h", e, result_word[e], expect_word);
          errors++;
        end
      end
    end

    if (errors == 0) begin
      $display("PASS ste_mbist_ctrl_tb");
    end else begin
      $display("FAIL ste_mbist_ctrl_tb (%0d errors)", errors);
    end
    $finish;
  end

endmodule
