// Four-state run of the way netlist from an all-X start
`timescale 1ns/1ps

module fourstate_way_tb;
  import ste_pkg::*;

  localparam real PERIOD = 1.0;
  localparam int RUN_EDGES = 120;

  logic                    clk = 1'b0;
  logic                    rst_n = 1'b0;
  logic                    cmd_valid = 1'b0;
  logic [2:0]              cmd_op;
  logic [ROW_BITS-1:0]     cmd_row;
  logic [BANKS-1:0]        cmd_key_ce = '0;
  logic [BANKS-1:0]        cmd_key_we = '0;
  logic [BANK_BITS-1:0]    cmd_bank;
  logic [KEY_BITS-1:0]     cmd_key;
  logic [2:0]              cmd_flags;
  logic [RESULT_BITS-1:0]  cmd_result;
  logic                    bist_start = 1'b0;
  logic                    test_scan_en = 1'b0;
  logic                    test_mbist_mode = 1'b0;
  logic [7:0]              test_scan_in;

  wire                     ret_valid;
  wire                     ret_hit;
  wire [BANK_BITS-1:0]     ret_bank;
  wire [BANKS-1:0]         ret_valid_vec;
  wire [BANKS-1:0]         ret_aged_vec;
  wire [BANKS-1:0]         ret_match_vec;
  wire [BANKS-1:0]         ret_old_vec;
  wire [KEY_BITS-1:0]      ret_key;
  wire [2:0]               ret_flags;
  wire [RESULT_BITS-1:0]   ret_result;
  wire                     bist_done;
  wire                     bist_fail;
  wire [3:0]               bist_fail_macro;
  wire [ROW_BITS-1:0]      bist_fail_addr;
  wire [7:0]               test_scan_out;

  ste_way dut (.*);

  always #(PERIOD / 2) clk = ~clk;

  // Edge counts and misses
  int edge_count = 0;
  int low_edges = 0;
  int release_edge = -1;
  int known_from = -1;
  int checked_edges = 0;
  int known_edges = 0;
  int errors = 0;

  function automatic bit unknown(input logic [255:0] value);
    return ^value === 1'bx;
  endfunction

  task automatic miss(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR edge %0d: %s", edge_count, text);
    end
  endtask

  // Expected returns, in issue order
  localparam int COMMANDS = 16;

  int                      issued [COMMANDS];
  bit                      want_hit [COMMANDS];
  logic [BANK_BITS-1:0]    want_bank [COMMANDS];
  logic [KEY_BITS-1:0]     want_key [COMMANDS];
  logic [RESULT_BITS-1:0]  want_result [COMMANDS];
  string                   names [COMMANDS];
  int commands = 0;
  int returns = 0;
  int good_returns = 0;
  int latency = -1;

  // Control outputs: the return qualifier and the BIST status
  always @(posedge clk) begin
    logic control_unknown;

    edge_count++;
    if (rst_n === 1'b0) begin
      low_edges++;
    end else if (release_edge < 0) begin
      release_edge = edge_count;
    end

    control_unknown = unknown({ret_valid, bist_done, bist_fail});
    if (control_unknown) begin
      known_from = -1;
    end else if (known_from < 0) begin
      known_from = edge_count;
    end

    if (release_edge >= 0) begin
      checked_edges++;
      if (!control_unknown) begin
        known_edges++;
      end else begin
        miss($sformatf("control output unknown: ret_valid=%b bist_done=%b bist_fail=%b",
                       ret_valid, bist_done, bist_fail));
      end
      if (ret_valid === 1'b1) begin
        check_return();
      end
    end
  end

  task automatic check_return();
    int index;
    int errors_before;

    errors_before = errors;
    index = returns;
    returns++;
    if (unknown({ret_hit, ret_bank, ret_valid_vec, ret_aged_vec, ret_match_vec, ret_old_vec,
                 ret_key, ret_flags, ret_result})) begin
      miss("return with unknown bits");
    end
    if (index >= commands) begin
      miss("return with no command outstanding");
      return;
    end
    latency = edge_count - issued[index];
    if (ret_hit !== want_hit[index]) begin
      miss($sformatf("%s: hit %b, expected %b", names[index], ret_hit, want_hit[index]));
    end
    if (want_hit[index] && ret_bank !== want_bank[index]) begin
      miss($sformatf("%s: bank %0d, expected %0d", names[index], ret_bank, want_bank[index]));
    end
    if (ret_result !== want_result[index]) begin
      miss($sformatf("%s: result %h, expected %h", names[index], ret_result, want_result[index]));
    end
    if (ret_key !== want_key[index]) begin
      miss($sformatf("%s: key %h, expected %h", names[index], ret_key, want_key[index]));
    end
    if (errors == errors_before) begin
      good_returns++;
    end
  endtask

  // One command for one cycle, data unknown while idle
  task automatic command(input logic [2:0] op, input logic [BANKS-1:0] ce, input logic [BANKS-1:0] we,
                         input int bank, input logic [ROW_BITS-1:0] row, input logic [KEY_BITS-1:0] key,
                         input logic [2:0] flags, input logic [RESULT_BITS-1:0] result);
    @(negedge clk);
    cmd_valid = 1'b1;
    cmd_op = op;
    cmd_key_ce = ce;
    cmd_key_we = we;
    cmd_bank = BANK_BITS'(bank);
    cmd_row = row;
    cmd_key = key;
    cmd_flags = flags;
    cmd_result = result;
    issued[commands] = edge_count;
    commands++;
    @(negedge clk);
    idle();
  endtask

  task automatic idle();
    cmd_valid = 1'b0;
    cmd_key_ce = '0;
    cmd_key_we = '0;
    cmd_op = 'x;
    cmd_bank = 'x;
    cmd_row = 'x;
    cmd_key = 'x;
    cmd_flags = 'x;
    cmd_result = 'x;
  endtask

  task automatic expect_return(input string name, input bit hit, input int bank,
                               input logic [KEY_BITS-1:0] key, input logic [RESULT_BITS-1:0] result);
    names[commands] = name;
    want_hit[commands] = hit;
    want_bank[commands] = BANK_BITS'(bank);
    want_key[commands] = key;
    want_result[commands] = result;
  endtask

  localparam logic [ROW_BITS-1:0] ROW = 8'h5a;
  localparam int BANK = 2;
  localparam logic [KEY_BITS-1:0] KEY = 112'h11_06_01bb_c350_0a00_0001_c0a8_0102;
  localparam logic [KEY_BITS-1:0] OTHER_KEY = 112'h11_06_0050_c351_0a00_0002_c0a8_0103;
  localparam logic [RESULT_BITS-1:0] WORD = 64'h0003_01_00_0a0b_c000;
  localparam logic [RESULT_BITS-1:0] ECHO = 64'h1234_5678_9abc_def0;
  localparam logic [RESULT_BITS-1:0] SCAN_OPERAND = 64'h0000_0003_0010_0100;
  localparam logic [BANKS-1:0] ALL = '1;
  localparam logic [BANKS-1:0] ONE = BANKS'(1) << BANK;

  initial begin
    string summary;

    idle();
    test_scan_in = 'x;

    // Reset for exactly the minimum length
    while (low_edges < RESET_CYCLES) begin
      @(negedge clk);
    end
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // Clear the row, store one session, then probe, read and scan it with aging and a sweep
    expect_return("clear", 1'b0, 0, '0, ECHO);
    command(CMD_CLEAR, ALL, ALL, 0, ROW, KEY, 3'b001, ECHO);
    expect_return("write", 1'b0, 0, KEY, WORD);
    command(CMD_WRITE, ONE, ONE, BANK, ROW, KEY, 3'b001, WORD);
    expect_return("probe hit", 1'b1, BANK, KEY, WORD);
    command(CMD_PROBE, ALL, '0, 0, ROW, KEY, 3'b001, ECHO);
    expect_return("probe miss", 1'b0, 0, OTHER_KEY, ECHO);
    command(CMD_PROBE, ALL, '0, 0, ROW, OTHER_KEY, 3'b001, ECHO);
    expect_return("read", 1'b0, 0, KEY, WORD);
    command(CMD_READ, ONE, '0, BANK, ROW, OTHER_KEY, 3'b000, ECHO);
    repeat (3) @(negedge clk);
    expect_return("probe after gap", 1'b1, BANK, KEY, WORD);
    command(CMD_PROBE, ALL, '0, 0, ROW, KEY, 3'b001, ECHO);
    expect_return("load value", 1'b0, 0, KEY, ECHO);
    command(CMD_LOAD_MASK, '0, '0, 0, ROW, KEY, 3'b000, ECHO);
    expect_return("load mask", 1'b0, 0, '1, ECHO);
    command(CMD_LOAD_MASK, '0, '0, 1, ROW, '1, 3'b000, ECHO);
    expect_return("scan", 1'b0, 0, KEY, SCAN_OPERAND);
    command(CMD_SCAN, ALL, '0, 0, ROW, KEY, 3'b000, SCAN_OPERAND);

    while (edge_count < RUN_EDGES) begin
      @(negedge clk);
    end

    if (returns != commands) begin
      miss($sformatf("%0d commands, %0d returns", commands, returns));
    end
    $display("FIGURE reset edges %0d, release at edge %0d, control outputs known from edge %0d",
             low_edges, release_edge, known_from);
    $display("FIGURE %0d edges checked (%0d to %0d), %0d returns, latency %0d edges",
             checked_edges, release_edge, edge_count, returns, latency);
    summary = $sformatf("ret_valid, bist_done, bist_fail known at %0d of %0d edges from release (edge %0d), %0d of %0d returns known and as expected",
                        known_edges, checked_edges, release_edge, good_returns, commands);
    if (errors == 0) begin
      $display("FOURSTATE PASS %s", summary);
    end else begin
      $display("FOURSTATE FAIL %0d errors, %s", errors, summary);
    end
    $finish;
  end

endmodule
