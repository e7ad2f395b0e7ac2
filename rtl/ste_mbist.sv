// March C- engine for a group of SRAM macros that share one address and one data bit.
// Every macro gets the same operation each cycle, so the run takes 10 x 256 cycles
// plus the compare pipeline. A read is checked two edges after it leaves the engine
// (SRAM read edge, then capture edge), and the first failing read in time is recorded
// with its address and the lowest failing macro number.
module ste_mbist
  import ste_pkg::*;
#(
  parameter int MACROS = 8,
  parameter int WIDE = 4,
  parameter int WIDE_BITS = 128,
  parameter int NARROW_BITS = 64
)
(
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic                         start,
  output logic                         done,
  output logic                         fail,
  output logic [3:0]                   fail_macro,
  output logic [ROW_BITS-1:0]          fail_addr,

  // Driven into every macro's BIST port (whole-word background)
  output logic                         bist_ce,
  output logic                         bist_we,
  output logic [ROW_BITS-1:0]          bist_addr,
  output logic                         bist_data,

  // Capture flops of the macros: WIDE macros of WIDE_BITS, then the rest of NARROW_BITS.
  // A group without macros of one kind still gets a one-bit port, which is not read.
  input  logic [(WIDE > 0 ? WIDE * WIDE_BITS : 1)-1:0]                      wide_rdata,
  input  logic [(MACROS > WIDE ? (MACROS - WIDE) * NARROW_BITS : 1)-1:0]   narrow_rdata
);

  localparam int LAST_ELEMENT = 5;
  localparam logic [ROW_BITS-1:0] LAST_ADDR = '1;

  // Sequencer
  logic                 running;
  logic                 draining;
  logic [1:0]           drain_count;
  logic [2:0]           element;
  logic [ROW_BITS-1:0]  count;
  logic                 phase;
  logic                 single;
  logic                 descending;
  logic                 write;
  logic                 data;
  logic                 address_done;

  assign single = (element == 3'd0) | (element == 3'(LAST_ELEMENT));
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign write = (element == 3'd0) | phase;
  assign address_done = single | phase;

  // Elements 1 and 3 are r0,w1 and elements 2 and 4 are r1,w0, so the phase bit gives the data.
  always_comb begin
    case (element)
      3'd1, 3'd3: data = phase;
      3'd2, 3'd4: data = ~phase;
      default: data = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      draining <= 1'b0;
      done <= 1'b0;
    end else if (start && !running && !draining) begin
      running <= 1'b1;
      done <= 1'b0;
    end else if (running && address_done && count == LAST_ADDR && element == 3'(LAST_ELEMENT)) begin
      running <= 1'b0;
      draining <= 1'b1;
    end else if (draining && drain_count == 2'd0) begin
      draining <= 1'b0;
      done <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (start && !running && !draining) begin
      element <= 3'd0;
      count <= '0;
      phase <= 1'b0;
      drain_count <= 2'd3;
    end else if (running) begin
      phase <= ~address_done;
      if (address_done) begin
        count <= count + 1'b1;
        if (count == LAST_ADDR) begin
          element <= element + 1'b1;
        end
      end
    end else if (draining) begin
      drain_count <= drain_count - 1'b1;
    end
  end

  // Operation register, straight into the BIST muxes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_ce <= 1'b0;
      bist_we <= 1'b0;
    end else begin
      bist_ce <= running;
      bist_we <= running & write;
    end
  end

  always_ff @(posedge clk) begin
    bist_addr <= descending ? ~count : count;
    bist_data <= data;
  end

  // Expected value, aligned with the capture flops
  logic                 check_read;
  logic                 check_captured;
  logic                 expect_read;
  logic                 expect_captured;
  logic [ROW_BITS-1:0]  addr_read;
  logic [ROW_BITS-1:0]  addr_captured;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_read <= 1'b0;
      check_captured <= 1'b0;
    end else begin
      check_read <= bist_ce & ~bist_we;
      check_captured <= check_read;
    end
  end

  always_ff @(posedge clk) begin
    expect_read <= bist_data;
    expect_captured <= expect_read;
    addr_read <= bist_addr;
    addr_captured <= addr_read;
  end

  // Compare, registered per macro to give the wide OR trees a cycle of their own
  logic [MACROS-1:0]    differs;
  logic [MACROS-1:0]    mismatch;
  logic [ROW_BITS-1:0]  mismatch_addr;

  for (genvar m = 0; m < WIDE; m++) begin : g_wide
    assign differs[m] = wide_rdata[m*WIDE_BITS +: WIDE_BITS] != {WIDE_BITS{expect_captured}};
  end

  for (genvar m = WIDE; m < MACROS; m++) begin : g_narrow
    assign differs[m] = narrow_rdata[(m-WIDE)*NARROW_BITS +: NARROW_BITS] != {NARROW_BITS{expect_captured}};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mismatch <= '0;
    end else begin
      mismatch <= {MACROS{check_captured}} & differs;
    end
  end

  always_ff @(posedge clk) begin
    mismatch_addr <= addr_captured;
  end

  // First failure
  logic [3:0]  first_macro;

  always_comb begin
    first_macro = '0;
    for (int m = MACROS - 1; m >= 0; m--) begin
      if (mismatch[m]) begin
        first_macro = 4'(m);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || (start && !running && !draining)) begin
      fail <= 1'b0;
      fail_macro <= '0;
      fail_addr <= '0;
    end else if (|mismatch && !fail) begin
      fail <= 1'b1;
      fail_macro <= first_macro;
      fail_addr <= mismatch_addr;
    end
  end

endmodule
