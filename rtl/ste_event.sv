// Event FIFO with place reservation and a registered head. Scan steps and
// deletes share EVENT_PLACES places, and one more is the walk's own.
module ste_event
  import ste_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // Place reservation
  output logic [4:0]           space,
  input  logic [4:0]           reserve_count,
  input  logic [4:0]           release_count,

  // Event push, consumes one reservation or the walk's place
  input  logic                 push_valid,
  input  logic                 push_walk,
  input  logic [EVT_BITS-1:0]  push_data,
  output logic                 walk_free,

  // Event channel
  output logic                 evt_valid,
  input  logic                 evt_ready,
  output logic [EVT_BITS-1:0]  evt_data,

  // Transfer strobe for the event counter
  output logic                 evt_done,

  input  logic                 test_scan_en
);


  // Bits 124:120 of an event word are always zero and are not stored. The top
  // stored bit marks the walk's event.
  localparam int BODY = EVENT_PLACES;
  localparam int POINTER_BITS = $clog2(BODY);
  localparam int STORED_BITS = EVT_BITS - 4;

  logic                     head_valid;
  logic [STORED_BITS-1:0]   head_data;
  logic [STORED_BITS-1:0]   body [BODY];
  logic [STORED_BITS-1:0]   push_word;
  logic [POINTER_BITS-1:0]  write_pointer;
  logic [POINTER_BITS-1:0]  read_pointer;
  logic [POINTER_BITS:0]    body_count;
  logic                     head_free;
  logic                     body_empty;
  logic                     push_to_head;
  logic                     push_to_body;
  logic                     body_to_head;

  assign push_word = {push_walk, push_data[EVT_BITS-1:EVT_BITS-3], push_data[EVT_BITS-9:0]};

  // Handshake, gated by the registered reset
  assign evt_valid = head_valid & rst_n;
  assign evt_data = {head_data[STORED_BITS-2:STORED_BITS-4], 5'b0, head_data[STORED_BITS-5:0]};
  assign evt_done = evt_valid & evt_ready;

  assign head_free = ~head_valid | evt_done;
  assign body_empty = body_count == '0;
  assign push_to_head = push_valid & head_free & body_empty;
  assign push_to_body = push_valid & ~push_to_head;
  assign body_to_head = head_free & ~body_empty;

  // Free places: a push turns a reservation into a stored event, and a transfer
  // frees a place. The transfer is counted a cycle late, because evt_ready
  // arrives late in the cycle and the count only errs on the safe side. The
  // walk's place is taken by its push and freed by that event's transfer.
  localparam int SPACE_BITS = $clog2(EVENT_PLACES + 1);

  logic                   done_q;
  logic                   done_walk_q;
  logic                   walk_busy;
  logic [SPACE_BITS-1:0]  free_places;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_places <= SPACE_BITS'(EVENT_PLACES);
      done_q <= 1'b0;
      done_walk_q <= 1'b0;
      walk_busy <= 1'b0;
    end else begin
      free_places <= free_places - SPACE_BITS'(reserve_count) + SPACE_BITS'(release_count)
                   + SPACE_BITS'(done_q && !done_walk_q);
      done_q <= evt_done;
      done_walk_q <= evt_done && head_data[STORED_BITS-1];
      if (push_valid && push_walk) begin
        walk_busy <= 1'b1;
      end else if (done_q && done_walk_q) begin
        walk_busy <= 1'b0;
      end
    end
  end

  assign space = 5'(free_places);
  assign walk_free = !walk_busy;

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push_valid && push_walk) || !walk_busy);
    end
  end
`endif

  // Occupancy and pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      body_count <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (head_free) begin
        head_valid <= push_valid | ~body_empty;
      end
      body_count <= body_count + push_to_body - body_to_head;
      if (push_to_body) begin
        write_pointer <= (write_pointer == POINTER_BITS'(BODY - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (body_to_head) begin
        read_pointer <= (read_pointer == POINTER_BITS'(BODY - 1)) ? '0 : read_pointer + 1'b1;
      end
    end
  end

  // Head register. The next word is chosen without evt_ready, which only
  // enables the load, so that the late transfer meets one mux per bit.
  logic [STORED_BITS-1:0] head_next;
  logic                   head_load;

  assign head_next = body_empty ? push_word : body[read_pointer];
  assign head_load = head_free & (push_valid | ~body_empty);

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_data <= head_next;
    end
  end

  // The entry at the write pointer is written on every push, also when the
  // push goes straight to the head. That entry is free then, since the head
  // takes a push only while the body is empty, and places are counted so that
  // a push finds every entry held only in a cycle in which the oldest moves to
  // the head, and that is the entry at the write pointer. The gate's enable thus leaves
  // out evt_ready, which arrives late in the cycle and would have to settle
  // before the gate's own clock edge, well ahead of its registers'
  // (runs/top_clock_tree.rst).
  // Body entries, each on its own gated clock
  for (genvar i = 0; i < BODY; i++) begin : g_entry
    logic                    entry_clock;
    logic [STORED_BITS-1:0]  entry;

    ste_clock_gate u_gate (
      .clk          (clk),
      .enable       (push_valid & (write_pointer == POINTER_BITS'(i))),
      .test_scan_en (test_scan_en),
      .gclk         (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= push_word;
    end

    assign body[i] = entry;
  end

endmodule
