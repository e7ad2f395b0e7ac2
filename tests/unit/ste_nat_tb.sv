// Unit testbench of the NAT port allocator
`timescale 1ns/1ps
module ste_nat_tb;
  import ste_pkg::*;

  logic                 clk = 1'b0;
  logic                 rst_n = 1'b0;
  logic [13:0]          range_first = 14'd100;
  logic [13:0]          range_last = 14'd227;
  logic                 restart = 1'b0;
  logic                 init_busy;
  logic [14:0]          free_count;
  logic                 alloc_valid;
  logic [13:0]          alloc_index;
  logic                 alloc_pop = 1'b0;
  logic                 exhausted;
  logic                 free_valid = 1'b0;
  logic [13:0]          free_index = '0;
  logic [5:0]           free_space;
  logic                 bist_start = 1'b0;
  logic                 bist_done;
  logic                 bist_fail;
  logic [3:0]           bist_fail_macro;
  logic [ROW_BITS-1:0]  bist_fail_addr;
  logic                 test_mbist_mode = 1'b0;

  ste_nat dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .range_first     (range_first),
    .range_last      (range_last),
    .restart         (restart),
    .init_busy       (init_busy),
    .free_count      (free_count),
    .alloc_valid     (alloc_valid),
    .alloc_index     (alloc_index),
    .alloc_pop       (alloc_pop),
    .exhausted       (exhausted),
    .free_valid      (free_valid),
    .free_index      (free_index),
    .free_space      (free_space),
    .free_low        (),
    .bist_start      (bist_start),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .bist_fail_macro (bist_fail_macro),
    .bist_fail_addr  (bist_fail_addr),
    .test_scan_en    (1'b0),
    .test_mbist_mode (test_mbist_mode)
  );

  always #0.5 clk = ~clk;

  bit    break_check = 1'b0;
  int    errors = 0;
  int    allocations = 0;
  int    returns = 0;
  bit    held [int];
  int    held_list [$];
  int    pop_percent = 0;
  int    free_percent = 0;

  task automatic error(string text);
    $display("ERROR %0t: %s", $time, text);
    errors++;
  endtask

  function automatic int range_size();
    return int'(range_last) - int'(range_first) + 1;
  endfunction

  // Allocations and returns, checked at each edge from the values before it
  always @(posedge clk) begin
    automatic int index;
    automatic int pick;
    if (rst_n && !restart) begin
      if (alloc_valid && (exhausted || init_busy)) begin
        error("alloc_valid with exhausted or init_busy");
      end
      if (exhausted && held.num() != range_size()) begin
        error($sformatf("exhausted with %0d of %0d ports held", held.num(), range_size()));
      end
      if (alloc_valid && alloc_pop) begin
        index = int'(alloc_index);
        if (index < int'(range_first) || index > int'(range_last)) begin
          error($sformatf("index %0d outside the range", index));
        end
        if (held.exists(index)) begin
          error($sformatf("index %0d given twice", index));
        end
        held[index] = 1'b1;
        held_list.push_back(index);
        allocations++;
      end
      if (free_valid) begin
        held.delete(int'(free_index));
        returns++;
      end
    end
    alloc_pop <= $urandom_range(0, 99) < pop_percent;
    free_valid <= 1'b0;
    if (rst_n && !restart && held_list.size() > 0 && free_space > 1 && $urandom_range(0, 99) < free_percent) begin
      pick = $urandom_range(0, held_list.size() - 1);
      free_valid <= 1'b1;
      free_index <= 14'(held_list[pick]);
      held_list.delete(pick);
    end
  end

  // Quiet check: bitmap, queue and free_count agree with the ports held here.
  // Queued ports belong to no session, so free_count counts them as free.
  task automatic quiet_check(string name);
    automatic int queued;
    automatic int set_bits = 0;
    automatic int expect_free;
    pop_percent = 0;
    free_percent = 0;
    repeat (1200) @(posedge clk);
    queued = (range_size() - held.num() < 4) ? range_size() - held.num() : 4;
    expect_free = range_size() - held.num();
    if (break_check) begin
      expect_free++;
    end
    for (int r = 0; r < 256; r++) begin
      for (int b = 0; b < 64; b++) begin
        if (dut.u_bitmap.u_macro.mem[r][b]) begin
          set_bits++;
          if (64 * r + b < int'(range_first) || 64 * r + b > int'(range_last)) begin
            error($sformatf("%s: bit %0d outside the range is set", name, 64 * r + b));
          end
        end
      end
    end
    foreach (held[i]) begin
      if (!dut.u_bitmap.u_macro.mem[i / 64][i % 64]) begin
        error($sformatf("%s: held port %0d is free in the bitmap", name, i));
      end
    end
    $display("%s: held %0d, free_count %0d, bitmap %0d set, alloc_valid %b, exhausted %b", name,
             held.num(), free_count, set_bits, alloc_valid, exhausted);
    if (int'(free_count) != expect_free || set_bits != held.num() + queued || alloc_valid !== (queued > 0) ||
        exhausted !== (queued == 0) || free_space != 6'(NAT_RETURN_PLACES)) begin
      error($sformatf("%s: expected free_count %0d, %0d set, %0d queued", name, expect_free, held.num() + queued, queued));
    end
  endtask

  task automatic return_all();
    free_percent = 100;
    while (held_list.size() > 0) begin
      @(posedge clk);
    end
    free_percent = 0;
  endtask

  task automatic wait_init(string name);
    automatic int cycles = 0;
    @(posedge clk);
    while (init_busy) begin
      if (alloc_valid) begin
        error($sformatf("%s: alloc_valid during init", name));
      end
      @(posedge clk);
      cycles++;
    end
    $display("%s: init took %0d cycles", name, cycles);
    if (cycles < 255 || cycles > 258) begin
      error($sformatf("%s: init took %0d cycles", name, cycles));
    end
  endtask

  initial begin
    if ($test$plusargs("break")) begin
      break_check = 1'b1;
    end

    // Reset: the bitmap starts all ones to show that init clears it
    for (int r = 0; r < 256; r++) begin
      dut.u_bitmap.u_macro.mem[r] = '1;
    end
    repeat (16) @(posedge clk);
    if (init_busy !== 1'b1 || alloc_valid !== 1'b0 || exhausted !== 1'b0) begin
      error("outputs in reset");
    end
    rst_n <= 1'b1;
    wait_init("reset");
    quiet_check("after reset");

    // Random traffic over a range that starts and ends inside rows
    pop_percent = 20;
    free_percent = 15;
    repeat (4000) @(posedge clk);
    quiet_check("traffic");

    // Drain the pool, return one port, drain again
    pop_percent = 100;
    repeat (2000) @(posedge clk);
    quiet_check("drained");
    free_percent = 100;
    @(posedge clk);
    free_percent = 0;
    quiet_check("one returned");
    pop_percent = 50;
    free_percent = 50;
    repeat (3000) @(posedge clk);
    quiet_check("busy pool");

    // Restart with the whole pool, after every port came back
    return_all();
    repeat (20) @(posedge clk);
    range_first <= 14'd0;
    range_last <= 14'd16383;
    restart <= 1'b1;
    @(posedge clk);
    restart <= 1'b0;
    wait_init("restart");
    pop_percent = 30;
    free_percent = 10;
    repeat (3000) @(posedge clk);
    quiet_check("full pool");

    // Range inside one row
    return_all();
    repeat (20) @(posedge clk);
    range_first <= 14'd70;
    range_last <= 14'd75;
    restart <= 1'b1;
    @(posedge clk);
    restart <= 1'b0;
    wait_init("small range");
    pop_percent = 60;
    free_percent = 40;
    repeat (3000) @(posedge clk);
    quiet_check("small range");

    // Reset in mid traffic
    pop_percent = 60;
    free_percent = 40;
    repeat (500) @(posedge clk);
    rst_n <= 1'b0;
    held.delete();
    held_list.delete();
    repeat (16) @(posedge clk);
    rst_n <= 1'b1;
    wait_init("mid-traffic reset");
    pop_percent = 60;
    free_percent = 40;
    repeat (1000) @(posedge clk);
    quiet_check("after reset in traffic");

    // Memory BIST with a stuck bit in the bitmap
    rst_n <= 1'b0;
    test_mbist_mode <= 1'b1;
    held.delete();
    held_list.delete();
    repeat (16) @(posedge clk);
    rst_n <= 1'b1;
    dut.u_bitmap.u_macro.stuck_addr = 8'h9c;
    dut.u_bitmap.u_macro.stuck_bit = 6'd12;
    dut.u_bitmap.u_macro.stuck_value = 1'b1;
    dut.u_bitmap.u_macro.stuck_enable = 1'b1;
    @(posedge clk);
    bist_start <= 1'b1;
    @(posedge clk);
    bist_start <= 1'b0;
    repeat (2600) @(posedge clk);
    $display("bist: done %b fail %b macro %0d addr %h", bist_done, bist_fail, bist_fail_macro, bist_fail_addr);
    if (bist_done !== 1'b1 || bist_fail !== 1'b1 || bist_fail_macro !== 4'd0 || bist_fail_addr !== 8'h9c) begin
      error("bist result");
    end

    $display("allocations %0d returns %0d", allocations, returns);
    if (errors == 0 && allocations > 1500) begin
      $display("PASS ste_nat_tb");
    end else begin
      $display("FAIL ste_nat_tb (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("FAIL ste_nat_tb (watchdog)");
    $finish;
  end

endmodule
