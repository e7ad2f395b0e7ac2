// Four-state run of the engine netlists from an all-X start
`timescale 1ns/1ps

module fourstate_tb;
  import ste_pkg::*;

  localparam real PERIOD = 1.0;
  localparam int READY_LIMIT = 260;
  localparam int RUN_LIMIT = 1000;
  localparam int REQUESTS = 9;

  logic                 clk = 1'b0;
  logic                 rst_n = 1'b0;
  logic                 req_valid = 1'b0;
  logic [REQ_BITS-1:0]  req_data;
  logic                 rsp_ready = 1'b1;
  logic                 evt_ready = 1'b1;
  logic                 test_scan_en = 1'b0;
  logic                 test_mbist_mode = 1'b0;
  logic [39:0]          test_scan_in;

  wire                  req_ready;
  wire                  rsp_valid;
  wire [RSP_BITS-1:0]   rsp_data;
  wire                  evt_valid;
  wire [EVT_BITS-1:0]   evt_data;
  wire [39:0]           test_scan_out;

  ste dut (.*);

  always #(PERIOD / 2) clk = ~clk;

  int edge_count = 0;
  int low_edges = 0;
  int release_edge = -1;
  int ready_edge = -1;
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

  // Requests and the answers they must get
  logic [3:0]             opcode [REQUESTS];
  logic [KEY_BITS-1:0]    key [REQUESTS];
  logic [OPERAND_BITS-1:0] operand [REQUESTS];
  logic [2:0]             status [REQUESTS];
  int accepted = 0;
  int answered = 0;
  int events = 0;
  int good_answers = 0;
  int good_events = 0;
  int first_answer = -1;
  int accept_edge [REQUESTS];

  localparam logic [KEY_BITS-1:0] KEY = 112'h01_06_01bb_c350_0a00_0001_c0a8_0102;
  localparam logic [KEY_BITS-1:0] OTHER_KEY = 112'h01_11_0035_e001_0a00_0002_c0a8_0107;
  localparam logic [OPERAND_BITS-1:0] SESSION = {11'd0, 1'b0, 8'h03, 40'h0a_0b0c_1234};
  localparam logic [OPERAND_BITS-1:0] NAT_SESSION = {11'd0, 1'b1, 8'h05, 40'h0a_0b0c_0000};

  task automatic request(input int index, input logic [3:0] code, input logic [KEY_BITS-1:0] value,
                         input logic [OPERAND_BITS-1:0] argument, input logic [2:0] answer);
    opcode[index] = code;
    key[index] = value;
    operand[index] = argument;
    status[index] = answer;
  endtask

  initial begin
    request(0, OP_CONFIG_READ, '0, 60'(CFG_ID), ST_OK);
    request(1, OP_INSERT, KEY, SESSION, ST_OK);
    request(2, OP_LOOKUP, KEY, '0, ST_OK);
    request(3, OP_LOOKUP, OTHER_KEY, '0, ST_MISS);
    request(4, OP_INSERT, OTHER_KEY, NAT_SESSION, ST_OK);
    request(5, OP_DELETE, KEY, '0, ST_OK);
    request(6, OP_LOOKUP, KEY, '0, ST_MISS);
    request(7, OP_CONFIG_READ, '0, 60'(CFG_OCCUPANCY), ST_OK);
    request(8, 4'hf, KEY, '0, ST_ERROR);
  end

  // Control outputs of the three channels, at every edge from release on
  always @(posedge clk) begin
    logic control_unknown;

    edge_count++;
    if (rst_n === 1'b0) begin
      low_edges++;
    end else if (release_edge < 0) begin
      release_edge = edge_count;
    end

    control_unknown = unknown({req_ready, rsp_valid, evt_valid});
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
        miss($sformatf("control output unknown: req_ready=%b rsp_valid=%b evt_valid=%b",
                       req_ready, rsp_valid, evt_valid));
      end
      if (req_ready === 1'b1 && ready_edge < 0) begin
        ready_edge = edge_count;
      end
      if (req_valid && req_ready === 1'b1) begin
        accept_edge[accepted] = edge_count;
        accepted++;
      end
      if (rsp_valid === 1'b1 && rsp_ready) begin
        check_response();
      end
      if (evt_valid === 1'b1 && evt_ready) begin
        check_event();
      end
    end
  end

  task automatic check_response();
    int index;
    int errors_before;

    errors_before = errors;
    index = answered;
    answered++;
    if (first_answer < 0 && accepted > 0) begin
      first_answer = edge_count - accept_edge[0];
    end
    if (unknown(rsp_data)) begin
      miss($sformatf("response with unknown bits: %h", rsp_data));
    end
    if (index >= accepted) begin
      miss("response with no request outstanding");
      return;
    end
    if (rsp_data[RSP_TAG_MSB -: TAG_BITS] !== TAG_BITS'(index)) begin
      miss($sformatf("response tag %h, expected %h", rsp_data[RSP_TAG_MSB -: TAG_BITS], index));
    end
    if (rsp_data[RSP_STATUS_MSB -: 3] !== status[index]) begin
      miss($sformatf("request %0d: status %0d, expected %0d", index, rsp_data[RSP_STATUS_MSB -: 3],
                     status[index]));
    end
    if (index == 0 && rsp_data[31:0] !== {8'(BANKS), ID_VERSION, ID_CODE}) begin
      miss($sformatf("ID register %h", rsp_data[31:0]));
    end
    if (index == 2 && rsp_data[47:0] !== SESSION[47:0]) begin
      miss($sformatf("lookup data %h, expected %h", rsp_data[47:0], SESSION[47:0]));
    end
    if (index == 7 && rsp_data[15:0] !== 16'd1) begin
      miss($sformatf("occupancy %0d, expected 1", rsp_data[15:0]));
    end
    if (errors == errors_before) begin
      good_answers++;
    end
  endtask

  task automatic check_event();
    int errors_before;

    errors_before = errors;
    events++;
    if (unknown(evt_data)) begin
      miss($sformatf("event with unknown bits: %h", evt_data));
    end
    if (evt_data[127:126] !== EVT_DELETED || evt_data[KEY_BITS-1:0] !== KEY) begin
      miss($sformatf("event %h, expected the deleted session", evt_data));
    end
    if (errors == errors_before) begin
      good_events++;
    end
  endtask

  // Data inputs stay unknown unless a transfer is offered
  initial begin
    string summary;

    req_data = 'x;
    test_scan_in = 'x;

    // Reset for exactly the minimum length
    while (low_edges < RESET_CYCLES) begin
      @(negedge clk);
    end
    rst_n = 1'b1;

    for (int index = 0; index < REQUESTS; index++) begin
      @(negedge clk);
      req_valid = 1'b1;
      req_data = {opcode[index], TAG_BITS'(index), key[index], operand[index]};
      while (accepted <= index) begin
        @(negedge clk);
        if (edge_count > RUN_LIMIT) begin
          break;
        end
      end
      req_valid = 1'b0;
      req_data = 'x;
    end

    while ((answered < REQUESTS || events < 1) && edge_count < RUN_LIMIT) begin
      @(negedge clk);
    end
    repeat (20) @(negedge clk);

    if (ready_edge < 0) begin
      miss("req_ready never rose");
    end else if (ready_edge - release_edge > READY_LIMIT) begin
      miss($sformatf("req_ready first high %0d edges after release", ready_edge - release_edge));
    end
    if (answered != REQUESTS || events != 1) begin
      miss($sformatf("%0d of %0d requests accepted, %0d answered, %0d events of 1", accepted, REQUESTS,
                     answered, events));
    end
    $display("FIGURE reset edges %0d, release at edge %0d, control outputs known from edge %0d",
             low_edges, release_edge, known_from);
    if (ready_edge >= 0) begin
      $display("FIGURE req_ready first high at edge %0d, %0d edges after release", ready_edge,
               ready_edge - release_edge);
    end
    $display("FIGURE %0d edges checked (%0d to %0d), %0d responses, %0d events, first answer %0d edges",
             checked_edges, release_edge, edge_count, answered, events, first_answer);
    summary = $sformatf("req_ready, rsp_valid, evt_valid known at %0d of %0d edges from release (edge %0d), %0d of %0d answers and %0d of 1 events known and as expected",
                        known_edges, checked_edges, release_edge, good_answers, REQUESTS, good_events);
    if (errors == 0) begin
      $display("FOURSTATE PASS %s", summary);
    end else begin
      $display("FOURSTATE FAIL %0d errors, %s", errors, summary);
    end
    $finish;
  end

endmodule
