// MBIST start and result registers of the five engines
module ste_mbist_ctrl
  import ste_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mbist_mode,

  // Start from a write of 1 to MBIST_CONTROL
  input  logic                 start,

  // Engines 0 to 3 are the ways, engine 4 the NAT SRAM
  output logic [4:0]           bist_start,
  input  logic [4:0]           bist_done,
  input  logic [4:0]           bist_fail,
  input  logic [4:0][3:0]      bist_fail_macro,
  input  logic [4:0][ROW_BITS-1:0] bist_fail_addr,

  // Register values for MBIST_STATUS and MBIST_RESULT0 to 4
  output logic [63:0]          status_word,
  output logic [4:0][63:0]     result_word
);


  // Start, only in MBIST mode
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_start <= '0;
    end else begin
      bist_start <= {5{start & test_mbist_mode}};
    end
  end

  // Engine results, registered once because they come across the spine from the ways
  logic [4:0]                done;
  logic [4:0]                fail;
  logic [4:0][3:0]           fail_macro;
  logic [4:0][ROW_BITS-1:0]  fail_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= '0;
      fail <= '0;
      fail_macro <= '0;
      fail_addr <= '0;
    end else begin
      done <= bist_done;
      fail <= bist_fail;
      fail_macro <= bist_fail_macro;
      fail_addr <= bist_fail_addr;
    end
  end

  // MBIST_STATUS and MBIST_RESULT0 to 4
  assign status_word = {51'b0, fail, 3'b0, done};

  for (genvar e = 0; e < 5; e++) begin : g_result
    assign result_word[e] = {40'b0, fail_addr[e], 4'b0, fail_macro[e], 6'b0, fail[e], done[e]};
  end

endmodule
