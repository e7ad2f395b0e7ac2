// Memory BIST of every macro at 889 ps, on the netlists of the top and the ways
`timescale 1ns/1ps

module mbist_tb;

  localparam int ENGINES = 5;
  localparam logic [3:0] OP_CONFIG_READ = 4'd4;
  localparam logic [3:0] OP_CONFIG_WRITE = 4'd5;
  localparam logic [7:0] MBIST_CONTROL = 8'h40;
  localparam logic [7:0] MBIST_STATUS = 8'h41;
  localparam logic [7:0] MBIST_RESULT = 8'h42;

  // Limits in cycles: reset clear of 256 plus margin, March C- of 10 x 256 plus margin
  localparam int READY_LIMIT = 400;
  localparam int RESPONSE_LIMIT = 64;
  localparam int RUN_LIMIT = 3200;

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          req_valid = 1'b0;
  logic          req_ready;
  logic [191:0]  req_data = '0;
  logic          rsp_valid;
  logic          rsp_ready = 1'b1;
  logic [95:0]   rsp_data;
  logic          evt_valid;
  logic          evt_ready = 1'b1;
  logic [127:0]  evt_data;
  logic          test_scan_en = 1'b0;
  logic          test_mbist_mode = 1'b1;
  logic [39:0]   test_scan_in = '0;
  logic [39:0]   test_scan_out;

  ste u_ste (
    .clk             (clk),
    .rst_n           (rst_n),
    .req_valid       (req_valid),
    .req_ready       (req_ready),
    .req_data        (req_data),
    .rsp_valid       (rsp_valid),
    .rsp_ready       (rsp_ready),
    .rsp_data        (rsp_data),
    .evt_valid       (evt_valid),
    .evt_ready       (evt_ready),
    .evt_data        (evt_data),
    .test_scan_en    (test_scan_en),
    .test_mbist_mode (test_mbist_mode),
    .test_scan_in    (test_scan_in),
    .test_scan_out   (test_scan_out)
  );

  // 889 ps clock
  always begin
    #0.445 clk = 1'b1;
    #0.444 clk = 1'b0;
  end

  longint unsigned cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  int errors = 0;

  function automatic void error(string text);
    $display("ERROR at cycle %0d: %s", cycle, text);
    errors++;
  endfunction

  // Inputs change and outputs are sampled at the falling edge, half a cycle
  // away from every flop update of the zero-delay netlist. Compares use !== so
  // that an unknown value in a four-state run counts as a miss.
  logic [15:0] next_tag = 16'h1000;

  task automatic config_access(input logic [3:0] opcode, input logic [7:0] address,
                               input logic [63:0] data, output logic [2:0] status,
                               output logic [63:0] value);
    logic [15:0] tag;
    int waited;

    tag = next_tag;
    next_tag++;
    @(negedge clk);
    req_data = '0;
    req_data[191:188] = opcode;
    req_data[187:172] = tag;
    req_data[123:60] = data;
    req_data[7:0] = address;
    req_valid = 1'b1;
    waited = 0;
    while (req_ready !== 1'b1) begin
      @(negedge clk);
      waited++;
      if (waited > RESPONSE_LIMIT) begin
        error($sformatf("request to 0x%02h not accepted", address));
        break;
      end
    end
    @(negedge clk);
    req_valid = 1'b0;
    req_data = '0;

    waited = 0;
    while (rsp_valid !== 1'b1) begin
      @(negedge clk);
      waited++;
      if (waited > RESPONSE_LIMIT) begin
        error($sformatf("no response to the access of 0x%02h", address));
        break;
      end
    end
    status = rsp_data[79:77];
    value = rsp_data[63:0];
    if (rsp_valid === 1'b1 && rsp_data[95:80] !== tag) begin
      error($sformatf("response tag 0x%04h, expected 0x%04h", rsp_data[95:80], tag));
    end
    @(negedge clk);
  endtask

  // Expected results, from plusargs: an engine with +expect_macroE is expected to fail
  int expect_macro [ENGINES];
  int expect_address [ENGINES];
  bit expect_fail [ENGINES];

  initial begin
    logic [2:0] status;
    logic [63:0] value;
    logic [63:0] status_word;
    longint unsigned start_cycle;
    longint unsigned done_cycle;
    int waited;
    string path;

    for (int engine = 0; engine < ENGINES; engine++) begin
      int macro;
      int address;

      expect_fail[engine] = $value$plusargs($sformatf("expect_macro%0d=%%d", engine), macro);
      if (expect_fail[engine] && !$value$plusargs($sformatf("expect_addr%0d=%%d", engine), address)) begin
        error($sformatf("+expect_macro%0d given without +expect_addr%0d", engine, engine));
      end
      expect_macro[engine] = macro;
      expect_address[engine] = address;
    end

    // Reset for 20 cycles with MBIST mode already high
    repeat (20) @(negedge clk);
    rst_n = 1'b1;

    waited = 0;
    while (req_ready !== 1'b1 && waited <= READY_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (req_ready !== 1'b1) begin
      error($sformatf("req_ready still low %0d cycles after reset", READY_LIMIT));
    end else begin
      $display("ready %0d cycles after reset", waited);
    end

    // Start all five engines
    config_access(OP_CONFIG_WRITE, MBIST_CONTROL, 64'd1, status, value);
    start_cycle = cycle;
    if (status !== 3'd0) begin
      error($sformatf("MBIST_CONTROL write answered status %0d", status));
    end

    // Poll until every engine is done
    status_word = '0;
    while (status_word[4:0] !== 5'h1f && cycle - start_cycle < RUN_LIMIT) begin
      config_access(OP_CONFIG_READ, MBIST_STATUS, '0, status, status_word);
      if (status !== 3'd0) begin
        error($sformatf("MBIST_STATUS read answered status %0d", status));
        break;
      end
    end
    done_cycle = cycle;
    if (status_word[4:0] !== 5'h1f) begin
      error($sformatf("engines done 0b%05b after %0d cycles", status_word[4:0], done_cycle - start_cycle));
    end else begin
      $display("all engines done, seen %0d cycles after start", done_cycle - start_cycle);
    end

    // Results
    for (int engine = 0; engine < ENGINES; engine++) begin
      logic done;
      logic fail;
      logic [3:0] macro;
      logic [7:0] address;

      config_access(OP_CONFIG_READ, MBIST_RESULT + 8'(engine), '0, status, value);
      done = value[0];
      fail = value[1];
      macro = value[11:8];
      address = value[23:16];
      $display("engine %0d: done %0d fail %0d macro %0d address %0d (0x%02h)",
               engine, done, fail, macro, address, address);
      if (status !== 3'd0) begin
        error($sformatf("MBIST_RESULT%0d read answered status %0d", engine, status));
      end
      if ($isunknown(value)) begin
        error($sformatf("MBIST_RESULT%0d has unknown bits", engine));
      end
      if (done !== 1'b1) begin
        error($sformatf("engine %0d not done", engine));
      end
      if (fail !== status_word[8 + engine]) begin
        error($sformatf("engine %0d fail bit differs between MBIST_STATUS and MBIST_RESULT", engine));
      end
      if (expect_fail[engine]) begin
        if (fail !== 1'b1 || macro !== 4'(expect_macro[engine]) || address !== 8'(expect_address[engine])) begin
          error($sformatf("engine %0d expected fail at macro %0d address %0d", engine,
                          expect_macro[engine], expect_address[engine]));
        end
      end else if (fail !== 1'b0) begin
        error($sformatf("engine %0d expected to pass", engine));
      end
    end

    // Every fault asked for must have found exactly one macro
    for (int fault = 0; fault < mbist_fault_pkg::FAULTS; fault++) begin
      if ($value$plusargs($sformatf("fault_path%0d=%%s", fault), path)
          && mbist_fault_pkg::hits[fault] != 1) begin
        error($sformatf("fault %0d (%s) matched %0d macros", fault, path, mbist_fault_pkg::hits[fault]));
      end
    end

    if (errors == 0) begin
      $display("MBIST PASS, all engines done within %0d cycles of the start", done_cycle - start_cycle);
      $finish;
    end else begin
      $display("MBIST FAIL, %0d errors", errors);
      $fatal(1, "MBIST FAIL");
    end
  end

  // Overall limit
  initial begin
    #(0.889 * (READY_LIMIT + RUN_LIMIT + 1000));
    $display("MBIST FAIL, time limit reached");
    $fatal(1, "MBIST FAIL");
  end

endmodule
