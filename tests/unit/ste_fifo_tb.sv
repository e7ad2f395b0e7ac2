// Unit testbench of the response FIFO and the event FIFO with reservations
`timescale 1ns/1ps
module ste_fifo_tb;
  import ste_pkg::*;

  logic                 clk = 1'b0;
  logic                 rst_n = 1'b0;

  logic                 rsp_push = 1'b0;
  logic [RSP_BITS-1:0]  rsp_push_data = '0;
  logic                 rsp_valid;
  logic                 rsp_ready = 1'b0;
  logic [RSP_BITS-1:0]  rsp_data;
  logic                 rsp_done;

  logic [4:0]           space;
  logic [4:0]           reserve_count = '0;
  logic [4:0]           release_count = '0;
  logic                 evt_push = 1'b0;
  logic                 evt_push_walk = 1'b0;
  logic [EVT_BITS-1:0]  evt_push_data = '0;
  logic                 walk_free;
  logic                 evt_valid;
  logic                 evt_ready = 1'b0;
  logic [EVT_BITS-1:0]  evt_data;
  logic                 evt_done;

  ste_response u_response (
    .clk          (clk),
    .rst_n        (rst_n),
    .push_valid   (rsp_push),
    .push_data    (rsp_push_data),
    .rsp_valid    (rsp_valid),
    .rsp_ready    (rsp_ready),
    .rsp_data     (rsp_data),
    .rsp_done     (rsp_done),
    .test_scan_en (1'b0)
  );

  ste_event u_event (
    .clk           (clk),
    .rst_n         (rst_n),
    .space         (space),
    .reserve_count (reserve_count),
    .release_count (release_count),
    .push_valid    (evt_push),
    .push_walk     (evt_push_walk),
    .push_data     (evt_push_data),
    .walk_free     (walk_free),
    .evt_valid     (evt_valid),
    .evt_ready     (evt_ready),
    .evt_data      (evt_data),
    .evt_done      (evt_done),
    .test_scan_en  (1'b0)
  );

  always #0.5 clk = ~clk;

  bit                   break_check = 1'b0;
  logic [RSP_BITS-1:0]  rsp_queue [$];
  logic [EVT_BITS-1:0]  evt_queue [$];
  bit                   walk_queue [$];
  int                   reserved = 0;
  int                   late_free = 0;
  int                   late_walk_free = 0;
  int                   walk_count = 0;
  int                   walk_full_seen = 0;
  int                   errors = 0;
  int                   rsp_count = 0;
  int                   evt_count = 0;
  int                   rsp_full_seen = 0;
  int                   evt_full_seen = 0;
  int                   ready_percent = 50;
  int                   push_percent = 50;

  task automatic error(string text);
    $display("ERROR %0t: %s", $time, text);
    errors++;
  endtask

  // Models, updated at each edge from the values before it
  always @(posedge clk) begin
    automatic logic [RSP_BITS-1:0] rsp_word;
    automatic logic [EVT_BITS-1:0] evt_word;
    automatic int push_next;
    automatic int walk_next;
    automatic int free_now;
    automatic int shared_stored;
    automatic int walk_stored;

    if (!rst_n) begin
      if (rsp_valid !== 1'b0 || evt_valid !== 1'b0 || rsp_done !== 1'b0 || evt_done !== 1'b0) begin
        error("valid or done high in reset");
      end
      rsp_queue.delete();
      evt_queue.delete();
      walk_queue.delete();
      reserved = 0;
      late_free = 0;
      late_walk_free = 0;
    end else begin
      // Response FIFO: head shows the oldest entry from the cycle after its push
      if (rsp_valid !== (rsp_queue.size() > 0)) begin
        error($sformatf("rsp_valid %b with %0d stored", rsp_valid, rsp_queue.size()));
      end
      if (rsp_done !== (rsp_valid & rsp_ready)) begin
        error("rsp_done is not the transfer");
      end
      if (rsp_valid && rsp_ready) begin
        rsp_word = rsp_queue.pop_front();
        if (break_check && rsp_count == 100) begin
          rsp_word[0] = ~rsp_word[0];
        end
        if (rsp_data !== rsp_word) begin
          error($sformatf("rsp_data %h, expected %h", rsp_data, rsp_word));
        end
        rsp_count++;
      end
      if (rsp_push) begin
        rsp_queue.push_back(rsp_push_data);
      end
      if (rsp_queue.size() == RESPONSE_PLACES) begin
        rsp_full_seen++;
      end

      // Event FIFO: space counts stored events and reservations but the walk's,
      // and a transfer frees its place one edge later
      walk_stored = 0;
      foreach (walk_queue[i]) begin
        walk_stored += walk_queue[i];
      end
      shared_stored = evt_queue.size() - walk_stored;
      if (space !== 5'(EVENT_PLACES - shared_stored - reserved - late_free)) begin
        error($sformatf("space %0d with %0d stored, %0d reserved and %0d just sent",
                        space, shared_stored, reserved, late_free));
      end
      if (walk_free !== (walk_stored == 0 && late_walk_free == 0)) begin
        error($sformatf("walk_free %b with %0d walk events stored and %0d just sent",
                        walk_free, walk_stored, late_walk_free));
      end
      late_free = 0;
      late_walk_free = 0;
      if (evt_valid !== (evt_queue.size() > 0)) begin
        error($sformatf("evt_valid %b with %0d stored", evt_valid, evt_queue.size()));
      end
      if (evt_done !== (evt_valid & evt_ready)) begin
        error("evt_done is not the transfer");
      end
      if (evt_valid && evt_ready) begin
        evt_word = evt_queue.pop_front();
        if (evt_data !== evt_word) begin
          error($sformatf("evt_data %h, expected %h", evt_data, evt_word));
        end
        evt_count++;
        if (walk_queue.pop_front()) begin
          late_walk_free = 1;
          walk_count++;
        end else begin
          late_free = 1;
        end
      end
      if (evt_push) begin
        evt_queue.push_back(evt_push_data);
        walk_queue.push_back(evt_push_walk);
        if (!evt_push_walk) begin
          reserved--;
        end
      end
      reserved += reserve_count - release_count;
      if (evt_queue.size() - walk_stored == EVENT_PLACES) begin
        evt_full_seen++;
      end
      if (evt_queue.size() == EVENT_PLACES + 1) begin
        walk_full_seen++;
      end
    end

    // Next inputs, within the credits and reservations
    rsp_ready <= $urandom_range(0, 99) < ready_percent;
    rsp_push <= rst_n && rsp_queue.size() < RESPONSE_PLACES && $urandom_range(0, 99) < push_percent;
    rsp_push_data <= {$urandom, $urandom, $urandom};
    evt_ready <= $urandom_range(0, 99) < ready_percent;
    // The walk pushes only into its own free place, one cycle in four
    walk_stored = 0;
    foreach (walk_queue[i]) begin
      walk_stored += walk_queue[i];
    end
    walk_next = (rst_n && walk_stored == 0 && late_walk_free == 0 && $urandom_range(0, 3) == 0) ? 1 : 0;
    push_next = (rst_n && reserved > 0 && !walk_next && $urandom_range(0, 99) < push_percent) ? 1 : 0;
    free_now = EVENT_PLACES - (evt_queue.size() - walk_stored) - reserved - late_free;
    evt_push <= push_next != 0 || walk_next != 0;
    evt_push_walk <= walk_next != 0;
    evt_push_data <= {$urandom, $urandom, $urandom, $urandom} & ~(128'h1f << 120);
    reserve_count <= rst_n ? 5'($urandom_range(0, free_now < 4 ? free_now : 4)) : '0;
    release_count <= (rst_n && $urandom_range(0, 7) == 0) ? 5'($urandom_range(0, reserved - push_next)) : '0;
  end

  // Valid never follows ready within a cycle
  initial begin
    forever begin
      @(posedge clk);
      #0.25;
      begin
        automatic logic rsp_before = rsp_valid;
        automatic logic evt_before = evt_valid;
        automatic logic rsp_ready_now = rsp_ready;
        automatic logic evt_ready_now = evt_ready;
        rsp_ready = ~rsp_ready_now;
        evt_ready = ~evt_ready_now;
        #0.1;
        if (rsp_valid !== rsp_before || evt_valid !== evt_before) begin
          error("valid changed with ready");
        end
        rsp_ready = rsp_ready_now;
        evt_ready = evt_ready_now;
      end
    end
  end

  initial begin
    if ($test$plusargs("break")) begin
      break_check = 1'b1;
    end
    repeat (16) @(posedge clk);
    rst_n <= 1'b1;

    // Mixed rates, then a slow consumer to fill both FIFOs, then a fast one
    repeat (3000) @(posedge clk);
    ready_percent = 10;
    push_percent = 90;
    repeat (3000) @(posedge clk);
    ready_percent = 95;
    push_percent = 30;
    repeat (2000) @(posedge clk);

    // Reset in mid traffic, and traffic again from the first cycle after it
    ready_percent = 20;
    push_percent = 80;
    repeat (200) @(posedge clk);
    rst_n <= 1'b0;
    repeat (16) @(posedge clk);
    rst_n <= 1'b1;
    ready_percent = 60;
    push_percent = 60;
    repeat (3000) @(posedge clk);

    $display("responses %0d events %0d (%0d of the walk), cycles full %0d, %0d and %0d with the walk's",
             rsp_count, evt_count, walk_count, rsp_full_seen, evt_full_seen, walk_full_seen);
    if (errors == 0 && rsp_count > 3000 && evt_count > 2000 && walk_count > 100 && rsp_full_seen > 0
        && evt_full_seen > 0 && walk_full_seen > 0) begin
      $display("PASS ste_fifo_tb");
    end else begin
      $display("FAIL ste_fifo_tb (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #100000;
    $display("FAIL ste_fifo_tb (watchdog)");
    $finish;
  end

endmodule
