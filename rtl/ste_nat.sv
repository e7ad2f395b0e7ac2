// NAT port allocator over a 256x64 bitmap SRAM (bit b of row r is index 64r + b, 1 = in use).
// Every bitmap access is a five-cycle read-modify-write: read, capture, update, then write
// back the row with the first free bit of the range set (filling the queue of four free
// indices) or with a returned port's bit cleared. Returned ports wait in a FIFO. A restart,
// and every reset, clears the whole bitmap in 256 cycles before the first access.
module ste_nat
  import ste_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // Range from the configuration; restart clears the pool
  input  logic [13:0]          range_first,
  input  logic [13:0]          range_last,
  input  logic                 restart,
  output logic                 init_busy,
  output logic [14:0]          free_count,

  // Allocation: head of the free-port queue
  output logic                 alloc_valid,
  output logic [13:0]          alloc_index,
  input  logic                 alloc_pop,
  output logic                 exhausted,

  // Return of a port
  input  logic                 free_valid,
  input  logic [13:0]          free_index,
  output logic [5:0]           free_space,
  output logic                 free_low,

  // Memory BIST of the bitmap SRAM
  input  logic                 bist_start,
  output logic                 bist_done,
  output logic                 bist_fail,
  output logic [3:0]           bist_fail_macro,
  output logic [ROW_BITS-1:0]  bist_fail_addr,

  input  logic                 test_scan_en,
  input  logic                 test_mbist_mode
);


  localparam int QUEUE_DEPTH = 4;
  localparam int FIFO_DEPTH = NAT_RETURN_PLACES;
  localparam int FIFO_BITS = $clog2(FIFO_DEPTH);

  // Sequencer state
  logic                 initializing;
  logic [ROW_BITS-1:0]  init_row;
  logic                 init_last;
  logic                 busy;
  logic [1:0]           step;
  logic                 evaluate;
  logic                 finish;
  logic                 op_alloc;
  logic [ROW_BITS-1:0]  op_row;
  logic [5:0]           op_bit;
  logic                 op_first_row;
  logic                 op_last_row;
  logic [ROW_BITS-1:0]  pointer;
  logic                 scan_full;
  logic [ROW_BITS-1:0]  miss_rows;
  logic [2:0]           queue_count;
  logic                 start_alloc;
  logic                 start_free;
  logic                 can_alloc;

  // Range. The configuration changes it only together with a restart, so the
  // range is read directly, and its differences are worked out while the bitmap
  // is cleared to keep the arithmetic off timed paths.
  logic [13:0]          first_index;
  logic [13:0]          last_index;
  logic [ROW_BITS-1:0]  first_row;
  logic [ROW_BITS-1:0]  last_row;
  logic [ROW_BITS-1:0]  last_miss;
  logic [14:0]          range_size;

  assign first_index = range_first;
  assign last_index = range_last;
  assign first_row = first_index[13:6];
  assign last_row = last_index[13:6];

  always_ff @(posedge clk) begin
    if (initializing) begin
      last_miss <= range_last[13:6] - range_first[13:6];
      range_size <= {1'b0, range_last} - {1'b0, range_first} + 1'b1;
    end
  end

  assign init_busy = initializing;
  assign init_last = initializing & (init_row == '1);
  assign evaluate = busy & (step == 2'd2);
  assign finish = busy & (step == 2'd3);

  // Returned ports
  logic [FIFO_BITS-1:0] fifo_write;
  logic [FIFO_BITS-1:0] fifo_read;
  logic [FIFO_BITS:0]   fifo_count;
  logic                 fifo_empty;
  logic [13:0]          fifo_entry [FIFO_DEPTH];
  logic [13:0]          fifo_head;
  logic [FIFO_BITS:0]   fifo_count_next;

  assign fifo_empty = fifo_count == '0;
  assign fifo_count_next = fifo_count + (FIFO_BITS + 1)'(free_valid) - (FIFO_BITS + 1)'(start_free);
  assign fifo_head = fifo_entry[fifo_read];
  assign free_space = 6'(FIFO_DEPTH) - 6'(fifo_count);

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      fifo_write <= '0;
      fifo_read <= '0;
      fifo_count <= '0;
      free_low <= 1'b0;
    end else begin
      if (free_valid) begin
        fifo_write <= fifo_write == FIFO_BITS'(FIFO_DEPTH - 1) ? '0 : fifo_write + 1'b1;
      end
      if (start_free) begin
        fifo_read <= fifo_read == FIFO_BITS'(FIFO_DEPTH - 1) ? '0 : fifo_read + 1'b1;
      end
      fifo_count <= fifo_count_next;
      free_low <= fifo_count_next > (FIFO_BITS + 1)'(FIFO_DEPTH - NAT_FREE_RESERVE);
    end
  end

  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_fifo
    logic         entry_clock;
    logic [13:0]  entry;

    ste_clock_gate u_gate (
      .clk          (clk),
      .enable       (free_valid & (fifo_write == FIFO_BITS'(i))),
      .test_scan_en (test_scan_en),
      .gclk         (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= free_index;
    end

    assign fifo_entry[i] = entry;
  end

  // Next access: keep the queue from running dry, otherwise drain returned ports first
  assign can_alloc = ~scan_full & (queue_count != 3'(QUEUE_DEPTH));
  assign start_alloc = ~initializing & ~busy & can_alloc & ((queue_count == '0) | fifo_empty);
  assign start_free = ~initializing & ~busy & ~fifo_empty & ~start_alloc;

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      initializing <= 1'b1;
      init_row <= '0;
      busy <= 1'b0;
      step <= '0;
    end else if (initializing) begin
      init_row <= init_row + 1'b1;
      initializing <= ~init_last;
    end else if (busy) begin
      step <= step + 1'b1;
      busy <= ~finish;
    end else if (start_alloc || start_free) begin
      busy <= 1'b1;
      step <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (start_alloc) begin
      op_alloc <= 1'b1;
      op_row <= pointer;
      op_first_row <= pointer == first_row;
      op_last_row <= pointer == last_row;
    end else if (start_free) begin
      op_alloc <= 1'b0;
      op_row <= fifo_head[13:6];
      op_bit <= fifo_head[5:0];
    end
  end

  // Scan pointer, rotating over the rows of the range
  always_ff @(posedge clk) begin
    if (init_last) begin
      pointer <= first_row;
    end else if (start_alloc) begin
      pointer <= (pointer == last_row) ? first_row : pointer + 1'b1;
    end
  end

  // Bitmap SRAM driver register and capture
  logic                 sram_ce;
  logic                 sram_we;
  logic [ROW_BITS-1:0]  sram_addr;
  logic [63:0]          bitmap_rdata;
  logic [63:0]          bitmap_word;
  logic                 write_back;
  logic [63:0]          new_word;
  logic                 update_write;
  logic [63:0]          update_word;
  logic                 update_found;
  logic [5:0]           update_bit;
  logic                 update_returned;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_ce <= 1'b0;
      sram_we <= 1'b0;
    end else begin
      sram_ce <= initializing | start_alloc | start_free | (finish & update_write);
      sram_we <= initializing | (finish & update_write);
    end
  end

  always_ff @(posedge clk) begin
    if (initializing) begin
      sram_addr <= init_row;
    end else if (start_alloc) begin
      sram_addr <= pointer;
    end else if (start_free) begin
      sram_addr <= fifo_head[13:6];
    end else begin
      sram_addr <= op_row;
    end
  end

  logic                 mbist_ce;
  logic                 mbist_we;
  logic [ROW_BITS-1:0]  mbist_addr;
  logic                 mbist_data;

  ste_sram_256x64 u_bitmap (
    .clk             (clk),
    .test_mbist_mode (test_mbist_mode),
    .ce              (sram_ce),
    .we              (sram_we),
    .addr            (sram_addr),
    .wdata           (update_word),
    .bist_ce         (mbist_ce),
    .bist_we         (mbist_we),
    .bist_addr       (mbist_addr),
    .bist_wdata      ({64{mbist_data}}),
    .rdata           (bitmap_rdata)
  );

  always_ff @(posedge clk) begin
    bitmap_word <= bitmap_rdata;
  end

  // Row update: the first free bit of the range for an allocation, or the returned bit
  logic [63:0]  low_mask;
  logic [63:0]  high_mask;
  logic [63:0]  free_bits;
  logic [63:0]  lowest_free;
  logic         found;
  logic [63:0]  return_bit;
  logic         was_set;
  logic [63:0]  range_mask;

  // The mask decodes only registers that are stable for the whole access
  assign low_mask = op_first_row ? ({64{1'b1}} << first_index[5:0]) : {64{1'b1}};
  assign high_mask = op_last_row ? ({64{1'b1}} >> (6'd63 - last_index[5:0])) : {64{1'b1}};
  assign range_mask = low_mask & high_mask;

  assign free_bits = ~bitmap_word & range_mask;

  // The first free bit is found in two levels of eight bits, to keep the priority chain
  // after the capture flop short.
  logic [7:0]       group_free;
  logic [7:0]       first_group;
  logic [7:0][7:0]  group_lowest;

  for (genvar g = 0; g < 8; g++) begin : g_group
    assign group_free[g] = |free_bits[8*g +: 8];
    assign group_lowest[g] = free_bits[8*g +: 8] & ~(free_bits[8*g +: 8] - 8'd1);
    assign lowest_free[8*g +: 8] = first_group[g] ? group_lowest[g] : 8'd0;
  end

  assign first_group = group_free & ~(group_free - 8'd1);
  assign found = |group_free;

  // Index of the first free bit
  logic [5:0] found_bit;

  always_comb begin
    found_bit = '0;
    for (int g = 0; g < 8; g++) begin
      for (int b = 0; b < 8; b++) begin
        if (first_group[g] && group_lowest[g][b]) begin
          found_bit = found_bit | 6'(8 * g + b);
        end
      end
    end
  end

  assign return_bit = 64'd1 << op_bit;
  assign was_set = |(bitmap_word & return_bit);
  assign write_back = op_alloc ? found : was_set;
  assign new_word = op_alloc ? (bitmap_word | lowest_free) : (bitmap_word & ~return_bit);

  // Update register, one cycle after the capture. Its word drives the SRAM
  // write data directly, and it holds zero while the bitmap is cleared.
  always_ff @(posedge clk) begin
    if (initializing) begin
      update_word <= '0;
    end else if (evaluate) begin
      update_word <= new_word;
    end
  end

  always_ff @(posedge clk) begin
    if (evaluate) begin
      update_write <= write_back;
      update_found <= op_alloc & found;
      update_bit <= found_bit;
      update_returned <= ~op_alloc & was_set;
    end
  end

  // Queue of free indices, a ring read at queue_head. The late pop from the
  // issue stage is only registered, and the count and head take it in the next
  // cycle, with the head and the valid flag corrected for it meanwhile.
  logic [QUEUE_DEPTH-1:0][13:0]  queue;
  logic                          queue_push;
  logic                          queue_pop;
  logic                          pop_q;
  logic [1:0]                    queue_head;
  logic [1:0]                    queue_tail;

  assign queue_push = finish & update_found;

  assign queue_pop = alloc_pop & alloc_valid;
  assign alloc_valid = queue_count > 3'(pop_q);
  assign alloc_index = queue[queue_head + 2'(pop_q)];

  always_ff @(posedge clk) begin
    if (!rst_n || restart || initializing) begin
      queue_count <= '0;
      queue_head <= '0;
      queue_tail <= '0;
      pop_q <= 1'b0;
    end else begin
      queue_count <= queue_count + queue_push - pop_q;
      queue_head <= queue_head + 2'(pop_q);
      queue_tail <= queue_tail + 2'(queue_push);
      pop_q <= queue_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue[queue_tail] <= {op_row, update_bit};
    end
  end

  // Exhaustion: a whole pass of the range without a free bit, until a port comes back.
  // A returned port counts from free_valid on, through the FIFO and its own bitmap write.
  always_ff @(posedge clk) begin
    if (!rst_n || restart || initializing) begin
      miss_rows <= '0;
      scan_full <= 1'b0;
    end else if (finish && op_alloc && !update_found) begin
      miss_rows <= miss_rows + 1'b1;
      scan_full <= scan_full | (miss_rows == last_miss);
    end else if (finish && (update_found || update_returned)) begin
      miss_rows <= '0;
      scan_full <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      exhausted <= 1'b0;
    end else begin
      exhausted <= ~initializing & scan_full & ~alloc_valid & fifo_empty & ~free_valid & ~(busy & ~op_alloc);
    end
  end

  // Free ports in the range. A queued port belongs to no session, so it counts as
  // free until an insert takes it. The count lags by one cycle to keep the adder
  // off the queue and row-update paths.
  logic  port_taken;
  logic  port_returned;

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      port_taken <= 1'b0;
      port_returned <= 1'b0;
    end else begin
      port_taken <= alloc_pop & alloc_valid;
      port_returned <= finish & update_returned;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      free_count <= '0;
    end else if (init_last) begin
      free_count <= range_size;
    end else begin
      free_count <= free_count - 15'(port_taken) + 15'(port_returned);
    end
  end

  // Memory BIST of the bitmap
  ste_mbist #(
    .MACROS      (1),
    .WIDE        (0),
    .WIDE_BITS   (KEY_WORD_BITS),
    .NARROW_BITS (64)
  ) u_mbist (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (bist_start),
    .done         (bist_done),
    .fail         (bist_fail),
    .fail_macro   (bist_fail_macro),
    .fail_addr    (bist_fail_addr),
    .bist_ce      (mbist_ce),
    .bist_we      (mbist_we),
    .bist_addr    (mbist_addr),
    .bist_data    (mbist_data),
    .wide_rdata   (1'b0),
    .narrow_rdata (bitmap_word)
  );

endmodule
