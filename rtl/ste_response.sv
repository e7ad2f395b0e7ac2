// Response FIFO with a registered head
module ste_response
  import ste_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // From the decision stage
  input  logic                 push_valid,
  input  logic [RSP_BITS-1:0]  push_data,

  // Response channel
  output logic                 rsp_valid,
  input  logic                 rsp_ready,
  output logic [RSP_BITS-1:0]  rsp_data,

  // Transfer strobe, which frees a response place at issue
  output logic                 rsp_done,

  input  logic                 test_scan_en
);


  // The head is a register of its own, so the body holds one entry less than the FIFO.
  localparam int BODY = RESPONSE_PLACES - 1;
  localparam int POINTER_BITS = $clog2(BODY);

  logic                     head_valid;
  logic [RSP_BITS-1:0]      head_data;
  logic [RSP_BITS-1:0]      body [BODY];
  logic [POINTER_BITS-1:0]  write_pointer;
  logic [POINTER_BITS-1:0]  read_pointer;
  logic [POINTER_BITS:0]    body_count;
  logic                     head_free;
  logic                     body_empty;
  logic                     push_to_head;
  logic                     push_to_body;
  logic                     body_to_head;

  // Handshake, gated by the registered reset
  assign rsp_valid = head_valid & rst_n;
  assign rsp_data = head_data;
  assign rsp_done = rsp_valid & rsp_ready;

  assign head_free = ~head_valid | rsp_done;
  assign body_empty = body_count == '0;
  assign push_to_head = push_valid & head_free & body_empty;
  assign push_to_body = push_valid & ~push_to_head;
  assign body_to_head = head_free & ~body_empty;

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

  // Head register
  always_ff @(posedge clk) begin
    if (body_to_head) begin
      head_data <= body[read_pointer];
    end else if (push_to_head) begin
      head_data <= push_data;
    end
  end

  // The entry at the write pointer is written on every push, also when the
  // push goes straight to the head. That entry is free then, since the head
  // takes a push only while the body is empty, and places are counted so that
  // a push finds every entry held only in a cycle in which the oldest moves to
  // the head, and that is the entry at the write pointer. The gate's enable thus leaves
  // out rsp_ready, which arrives late in the cycle and would have to settle
  // before the gate's own clock edge, well ahead of its registers'
  // (runs/top_clock_tree.rst).
  // Body entries, each on its own gated clock
  for (genvar i = 0; i < BODY; i++) begin : g_entry
    logic                 entry_clock;
    logic [RSP_BITS-1:0]  entry;

    ste_clock_gate u_gate (
      .clk          (clk),
      .enable       (push_valid & (write_pointer == POINTER_BITS'(i))),
      .test_scan_en (test_scan_en),
      .gclk         (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= push_data;
    end

    assign body[i] = entry;
  end

endmodule
