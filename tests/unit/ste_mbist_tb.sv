// Unit testbench of the March C- engine: one engine shaped as the NAT one (a single
// 256x64 macro) under a sequence monitor, and one over a 256x128 and two 256x64 macros
// with stuck bits
`timescale 1ns/1ps
module ste_mbist_tb;
  import ste_pkg::*;

  logic  clk = 1'b0;
  logic  rst_n = 1'b0;

  always #0.5 clk = ~clk;

  // Single-macro engine
  logic                 single_start = 1'b0;
  logic                 single_done;
  logic                 single_fail;
  logic [3:0]           single_fail_macro;
  logic [ROW_BITS-1:0]  single_fail_addr;
  logic                 single_ce;
  logic                 single_we;
  logic [ROW_BITS-1:0]  single_addr;
  logic                 single_data;
  logic [63:0]          single_rdata;
  logic [63:0]          single_word;

  ste_mbist #(
    .MACROS (1),
    .WIDE   (0)
  ) u_single (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (single_start),
    .done         (single_done),
    .fail         (single_fail),
    .fail_macro   (single_fail_macro),
    .fail_addr    (single_fail_addr),
    .bist_ce      (single_ce),
    .bist_we      (single_we),
    .bist_addr    (single_addr),
    .bist_data    (single_data),
    .wide_rdata   (1'b0),
    .narrow_rdata (single_word)
  );

  ste_sram_256x64 u_single_sram (
    .clk             (clk),
    .test_mbist_mode (1'b1),
    .ce              (1'b0),
    .we              (1'b0),
    .addr            ('0),
    .wdata           ('0),
    .bist_ce         (single_ce),
    .bist_we         (single_we),
    .bist_addr       (single_addr),
    .bist_wdata      ({64{single_data}}),
    .rdata           (single_rdata)
  );

  always_ff @(posedge clk) begin
    single_word <= single_rdata;
  end

  // Three-macro engine: macro 0 is 256x128, macros 1 and 2 are 256x64
  logic                 group_start = 1'b0;
  logic                 group_done;
  logic                 group_fail;
  logic [3:0]           group_fail_macro;
  logic [ROW_BITS-1:0]  group_fail_addr;
  logic                 group_ce;
  logic                 group_we;
  logic [ROW_BITS-1:0]  group_addr;
  logic                 group_data;
  logic [127:0]         wide_rdata;
  logic [127:0]         wide_word;
  logic [1:0][63:0]     narrow_rdata;
  logic [1:0][63:0]     narrow_word;

  ste_mbist #(
    .MACROS (3),
    .WIDE   (1)
  ) u_group (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (group_start),
    .done         (group_done),
    .fail         (group_fail),
    .fail_macro   (group_fail_macro),
    .fail_addr    (group_fail_addr),
    .bist_ce      (group_ce),
    .bist_we      (group_we),
    .bist_addr    (group_addr),
    .bist_data    (group_data),
    .wide_rdata   (wide_word),
    .narrow_rdata (narrow_word)
  );

  ste_sram_256x128 u_wide_sram (
    .clk             (clk),
    .test_mbist_mode (1'b1),
    .ce              (1'b0),
    .we              (1'b0),
    .addr            ('0),
    .wdata           ('0),
    .bist_ce         (group_ce),
    .bist_we         (group_we),
    .bist_addr       (group_addr),
    .bist_wdata      ({128{group_data}}),
    .rdata           (wide_rdata)
  );

  for (genvar n = 0; n < 2; n++) begin : g_narrow
    ste_sram_256x64 u_sram (
      .clk             (clk),
      .test_mbist_mode (1'b1),
      .ce              (1'b0),
      .we              (1'b0),
      .addr            ('0),
      .wdata           ('0),
      .bist_ce         (group_ce),
      .bist_we         (group_we),
      .bist_addr       (group_addr),
      .bist_wdata      ({64{group_data}}),
      .rdata           (narrow_rdata[n])
    );
  end

  always_ff @(posedge clk) begin
    wide_word <= wide_rdata;
    narrow_word <= narrow_rdata;
  end

  int  errors = 0;
  bit  break_check = 1'b0;

  // Sequence monitor: the operations of one run must be exactly March C-
  typedef struct packed {
    logic                 we;
    logic [ROW_BITS-1:0]  addr;
    logic                 data;
  } operation_t;

  operation_t  march [$];
  operation_t  seen [$];

  function automatic void build_march();
    march.delete();
    for (int a = 0; a < 256; a++) march.push_back('{1'b1, 8'(a), 1'b0});
    for (int a = 0; a < 256; a++) begin
      march.push_back('{1'b0, 8'(a), 1'b0});
      march.push_back('{1'b1, 8'(a), 1'b1});
    end
    for (int a = 0; a < 256; a++) begin
      march.push_back('{1'b0, 8'(a), 1'b1});
      march.push_back('{1'b1, 8'(a), 1'b0});
    end
    for (int a = 255; a >= 0; a--) begin
      march.push_back('{1'b0, 8'(a), 1'b0});
      march.push_back('{1'b1, 8'(a), 1'b1});
    end
    for (int a = 255; a >= 0; a--) begin
      march.push_back('{1'b0, 8'(a), 1'b1});
      march.push_back('{1'b1, 8'(a), 1'b0});
    end
    for (int a = 0; a < 256; a++) march.push_back('{1'b0, 8'(a), 1'b0});
  endfunction

  always @(posedge clk) begin
    if (single_ce) begin
      seen.push_back('{single_we, single_addr, single_data});
    end
  end

  task automatic run(input bit group, input logic expect_fail, input logic [3:0] expect_macro,
                     input logic [ROW_BITS-1:0] expect_addr, input string name);
    automatic int cycles = 0;
    automatic logic done;
    automatic logic fail;
    automatic logic [3:0] macro;
    automatic logic [ROW_BITS-1:0] addr;
    single_start <= !group;
    group_start <= group;
    @(posedge clk);
    single_start <= 1'b0;
    group_start <= 1'b0;
    @(posedge clk);
    done = group ? group_done : single_done;
    if (done !== 1'b0) begin
      $display("ERROR %s: done still high after start", name);
      errors++;
    end
    while (!done && cycles < 3000) begin
      @(posedge clk);
      cycles++;
      done = group ? group_done : single_done;
    end
    fail = group ? group_fail : single_fail;
    macro = group ? group_fail_macro : single_fail_macro;
    addr = group ? group_fail_addr : single_fail_addr;
    $display("%s: done %b after %0d cycles, fail %b macro %0d addr %h", name, done, cycles, fail, macro, addr);
    if (!done || fail !== expect_fail || (expect_fail && (macro !== expect_macro || addr !== expect_addr))) begin
      $display("ERROR %s: expected fail %b macro %0d addr %h", name, expect_fail, expect_macro, expect_addr);
      errors++;
    end
  endtask

  initial begin
    if ($test$plusargs("break")) begin
      break_check = 1'b1;
    end
    build_march();
    repeat (16) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    if (single_done !== 1'b0 || single_fail !== 1'b0 || group_done !== 1'b0) begin
      $display("ERROR: done or fail high after reset");
      errors++;
    end

    // Clean single macro, with the operation sequence checked
    seen.delete();
    run(1'b0, 1'b0, 4'd0, 8'h00, "single clean");
    if (break_check) begin
      march[700].data = ~march[700].data;
    end
    if (seen.size() != march.size()) begin
      $display("ERROR: %0d operations, expected %0d", seen.size(), march.size());
      errors++;
    end else begin
      foreach (march[i]) begin
        if (seen[i] !== march[i]) begin
          $display("ERROR: operation %0d is %p, expected %p", i, seen[i], march[i]);
          errors++;
          break;
        end
      end
    end

    // Single macro with a stuck-at-0 bit, found at the first r1
    u_single_sram.u_macro.stuck_addr = 8'hb7;
    u_single_sram.u_macro.stuck_bit = 6'd33;
    u_single_sram.u_macro.stuck_value = 1'b0;
    u_single_sram.u_macro.stuck_enable = 1'b1;
    run(1'b0, 1'b1, 4'd0, 8'hb7, "single stuck");
    u_single_sram.u_macro.stuck_enable = 1'b0;

    // Group: the earliest failure wins over a lower macro that fails later
    g_narrow[1].u_sram.u_macro.stuck_addr = 8'h40;
    g_narrow[1].u_sram.u_macro.stuck_bit = 6'd0;
    g_narrow[1].u_sram.u_macro.stuck_value = 1'b1;
    g_narrow[1].u_sram.u_macro.stuck_enable = 1'b1;
    u_wide_sram.u_macro.stuck_addr = 8'h41;
    u_wide_sram.u_macro.stuck_bit = 7'd100;
    u_wide_sram.u_macro.stuck_value = 1'b1;
    u_wide_sram.u_macro.stuck_enable = 1'b1;
    run(1'b1, 1'b1, 4'd2, 8'h40, "group earliest");

    // Group: a tie at one read goes to the lowest macro
    g_narrow[0].u_sram.u_macro.stuck_addr = 8'h40;
    g_narrow[0].u_sram.u_macro.stuck_bit = 6'd63;
    g_narrow[0].u_sram.u_macro.stuck_value = 1'b1;
    g_narrow[0].u_sram.u_macro.stuck_enable = 1'b1;
    run(1'b1, 1'b1, 4'd1, 8'h40, "group tie");

    // Group clean, after the faults are gone
    g_narrow[0].u_sram.u_macro.stuck_enable = 1'b0;
    g_narrow[1].u_sram.u_macro.stuck_enable = 1'b0;
    u_wide_sram.u_macro.stuck_enable = 1'b0;
    run(1'b1, 1'b0, 4'd0, 8'h00, "group clean");

    if (errors == 0) begin
      $display("PASS ste_mbist_tb");
    end else begin
      $display("FAIL ste_mbist_tb (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #40000;
    $display("FAIL ste_mbist_tb (watchdog)");
    $finish;
  end

endmodule
