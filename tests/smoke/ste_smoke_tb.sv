// Smoke test of the engine: table operations, one displacement walk, NAT
// ports, aging and config access. +wrong turns one expectation around.
`timescale 1ns/1ps

module ste_smoke_tb;
  import ste_pkg::*;

  logic                 clk = 1'b0;
  logic                 rst_n = 1'b0;
  logic                 req_valid = 1'b0;
  logic                 req_ready;
  logic [REQ_BITS-1:0]  req_data = '0;
  logic                 rsp_valid;
  logic                 rsp_ready = 1'b1;
  logic [RSP_BITS-1:0]  rsp_data;
  logic                 evt_valid;
  logic                 evt_ready = 1'b1;
  logic [EVT_BITS-1:0]  evt_data;
  logic [39:0]          test_scan_out;

  ste dut (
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
    .test_scan_en    (1'b0),
    .test_mbist_mode (1'b0),
    .test_scan_in    (40'd0),
    .test_scan_out   (test_scan_out)
  );

  always #0.5 clk = !clk;

  int unsigned cycle = 0;
  int          errors = 0;
  bit          wrong = 1'b0;

  always @(posedge clk) cycle <= cycle + 1;

  initial begin
    #2_000_000;
    $display("SMOKE FAIL watchdog");
    $fatal(1, "watchdog");
  end

  // Response and event monitors
  logic [RSP_BITS-1:0] responses [int];
  int unsigned         response_cycle [int];
  logic [EVT_BITS-1:0] events [$];

  always @(posedge clk) begin
    if (rsp_valid && rsp_ready) begin
      responses[int'(rsp_data[RSP_TAG_MSB -: TAG_BITS])] = rsp_data;
      response_cycle[int'(rsp_data[RSP_TAG_MSB -: TAG_BITS])] = cycle;
    end
    if (evt_valid && evt_ready) begin
      events.push_back(evt_data);
    end
  end

  // Requests, one at a time
  int unsigned next_tag = 1;
  int unsigned latency;

  task automatic request(input logic [3:0] opcode, input logic [KEY_BITS-1:0] key,
                         input logic [OPERAND_BITS-1:0] operand, output logic [RSP_BITS-1:0] response);
    int tag;
    int unsigned accept_cycle;
    tag = int'(next_tag[15:0]);
    next_tag++;
    @(negedge clk);
    req_valid = 1'b1;
    req_data = {opcode, 16'(tag), key, operand};
    do @(posedge clk); while (!req_ready);
    accept_cycle = cycle;
    @(negedge clk);
    req_valid = 1'b0;
    while (!responses.exists(tag)) @(posedge clk);
    response = responses[tag];
    latency = response_cycle[tag] - accept_cycle;
    responses.delete(tag);
  endtask

  function automatic logic [2:0] status_of(input logic [RSP_BITS-1:0] response);
    return response[RSP_STATUS_MSB -: 3];
  endfunction

  task automatic check(input string what, input logic condition);
    if (!condition) begin
      $display("error: %s (cycle %0d)", what, cycle);
      errors++;
    end
  endtask

  task automatic expect_status(input string what, input logic [RSP_BITS-1:0] response, input logic [2:0] status);
    check($sformatf("%s status %0d, expected %0d", what, status_of(response), status), status_of(response) == status);
  endtask

  task automatic config_read(input logic [7:0] address, output logic [63:0] data);
    logic [RSP_BITS-1:0] response;
    request(OP_CONFIG_READ, '0, 60'(address), response);
    expect_status($sformatf("config read %02h", address), response, ST_OK);
    data = response[63:0];
  endtask

  task automatic config_write(input logic [7:0] address, input logic [63:0] data);
    logic [RSP_BITS-1:0] response;
    request(OP_CONFIG_WRITE, KEY_BITS'(data), 60'(address), response);
    expect_status($sformatf("config write %02h", address), response, ST_OK);
  endtask

  // Reference hash
  logic [HASH_SECRET_BITS-1:0] secret [WAYS];

  function automatic logic [ROW_BITS-1:0] row_of(input logic [KEY_BITS-1:0] key, input int way);
    for (int bit_index = 0; bit_index < ROW_BITS; bit_index++) begin
      row_of[bit_index] = ^(key & secret[way][bit_index +: KEY_BITS]);
    end
  endfunction

  function automatic logic [KEY_BITS-1:0] make_key(input int serial, input logic [31:0] row_bytes);
    return {16'h5A00, 32'(serial), 32'hC0A8_0001, row_bytes};
  endfunction

  logic [RSP_BITS-1:0] response;
  logic [63:0]         data;
  logic [KEY_BITS-1:0] key_a;
  logic [KEY_BITS-1:0] key_b;
  logic [KEY_BITS-1:0] key_v;
  logic [KEY_BITS-1:0] key_x;
  logic [KEY_BITS-1:0] key_n;
  logic [KEY_BITS-1:0] stored [$];
  logic [47:0]         word_a;
  int unsigned         start;
  bit                  moved;
  int                  removed;

  initial begin
    wrong = $test$plusargs("wrong");
    for (int way = 0; way < WAYS; way++) begin
      secret[way] = default_secret(way);
    end

    // Reset and table clear
    repeat (RESET_CYCLES + 4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    start = cycle;
    do @(posedge clk); while (!req_ready);
    check($sformatf("ready %0d cycles after reset", cycle - start), cycle - start <= 260);

    // Aging scans off, so that nothing competes with the latency check
    config_write(CFG_SCAN_INTERVAL, 64'd0);
    config_read(CFG_ID, data);
    check($sformatf("ID %h", data), data == {32'd0, 8'(BANKS), 8'd1, 16'h5354});

    // Insert, lookup, delete
    key_a = make_key(1, 32'h1234_5678);
    key_b = make_key(2, 32'h1234_5678);
    word_a = {8'h5A, 40'h12_3456_789A};
    request(OP_INSERT, key_a, 60'(word_a), response);
    expect_status("insert A", response, ST_OK);
    check("insert A location", response[RSP_WAY_MSB -: 2] == 2'd0
                               && response[RSP_ROW_MSB -: 8] == row_of(key_a, 0)
                               && response[RSP_BANK_MSB -: 3] == 3'd0);

    request(OP_LOOKUP, key_a, '0, response);
    expect_status("lookup A", response, ST_OK);
    check("lookup A word", response[47:0] == word_a);
    check($sformatf("lookup latency %0d edges", latency), latency == 12);

    request(OP_LOOKUP, key_b, '0, response);
    expect_status("lookup B", response, wrong ? ST_OK : ST_MISS);

    request(OP_INSERT, key_a, 60'(word_a), response);
    expect_status("insert A again", response, ST_EXISTS);

    request(OP_DELETE, key_a, '0, response);
    expect_status("delete A", response, ST_OK);
    check("delete A word", response[47:0] == word_a);
    repeat (4) @(posedge clk);
    check("one DELETED event", events.size() == 1);
    if (events.size() != 0) begin
      check("DELETED event fields", events[0][127:126] == EVT_DELETED && events[0][KEY_BITS-1:0] == key_a
                                    && events[0][119:112] == 8'h5A);
      void'(events.pop_front());
    end

    request(OP_LOOKUP, key_a, '0, response);
    expect_status("lookup A after delete", response, ST_MISS);

    // Secrets that take one key byte per way, so the test picks every row
    for (int way = 0; way < WAYS; way++) begin
      secret[way] = HASH_SECRET_BITS'(1) << (7 + 8 * way);
      config_write(CFG_SECRET_BASE + 8'(2 * way), secret[way][63:0]);
      config_write(CFG_SECRET_BASE + 8'(2 * way + 1), 64'(secret[way][HASH_SECRET_BITS-1:64]));
    end
    config_read(CFG_SECRET_BASE + 8'd2, data);
    check("secret read back", data == secret[1][63:0]);

    // Fill row 0 of every way, leaving one slot for a session with other rows
    for (int serial = 0; serial < WAYS * BANKS - 1; serial++) begin
      stored.push_back(make_key(100 + serial, 32'h0));
      request(OP_INSERT, stored[$], 60'(serial), response);
      expect_status($sformatf("fill insert %0d", serial), response, ST_OK);
    end
    key_v = make_key(200, 32'h00E0_E0E0);
    request(OP_INSERT, key_v, 60'h77, response);
    expect_status("insert V", response, ST_OK);
    check("V in way 3 row 0", response[RSP_WAY_MSB -: 2] == 2'd3 && response[RSP_ROW_MSB -: 8] == 8'd0);

    // Every candidate slot of X is full, so X needs a walk. V is the only session with
    // free slots elsewhere, so the walk either moves V or ends FULL after four victims.
    key_x = make_key(300, 32'h0);
    request(OP_INSERT, key_x, 60'h99, response);
    check($sformatf("insert X with displacement status %0d", status_of(response)),
          status_of(response) == ST_OK || status_of(response) == ST_FULL);
    moved = status_of(response) == ST_OK;
    request(OP_LOOKUP, key_v, '0, response);
    expect_status("lookup V after the walk", response, ST_OK);
    if (moved) begin
      check("V moved to row 7 of way 0, 1 or 2", response[RSP_WAY_MSB -: 2] != 2'd3
                                                 && response[RSP_ROW_MSB -: 8] == row_of(key_v, int'(response[RSP_WAY_MSB -: 2])));
    end else begin
      check("V kept in way 3 row 0", response[RSP_WAY_MSB -: 2] == 2'd3 && response[RSP_ROW_MSB -: 8] == 8'd0);
    end
    check("V word kept", response[47:0] == 48'h77);
    request(OP_LOOKUP, key_x, '0, response);
    expect_status("lookup X", response, moved ? ST_OK : ST_MISS);
    foreach (stored[index]) begin
      request(OP_LOOKUP, stored[index], '0, response);
      expect_status($sformatf("lookup fill %0d", index), response, ST_OK);
      check($sformatf("fill %0d word", index), response[47:0] == 48'(index));
    end
    stored.push_back(key_v);
    if (moved) begin
      stored.push_back(key_x);
    end
    config_read(CFG_OCCUPANCY, data);
    check($sformatf("occupancy %0d", data), data == 64'(stored.size()));

    // NAT port
    key_n = make_key(400, 32'h0101_0101);
    request(OP_INSERT, key_n, 60'h1_00AA_0000_0000, response);
    expect_status("insert with port", response, ST_OK);
    check($sformatf("port %h", response[15:0]), response[15:0] >= 16'hC000);
    request(OP_DELETE, key_n, '0, response);
    expect_status("delete with port", response, ST_OK);
    repeat (4) @(posedge clk);
    check("port event", events.size() == 1 && events[0][127:126] == EVT_DELETED && events[0][125]);
    events.delete();

    // Bulk delete of every session in row 0, while V stays
    config_write(CFG_MASK_LO, 64'hFFFF_FFFF);
    config_write(CFG_MASK_HI, 64'd0);
    request(OP_BULK_DELETE, '0, '0, response);
    expect_status("bulk delete", response, ST_OK);
    request(OP_BULK_DELETE, '0, '0, response);
    expect_status("second bulk delete", response, ST_BUSY);
    repeat (100) begin
      repeat (200) @(posedge clk);
      config_read(CFG_STATUS, data);
      if (!data[1]) break;
    end
    check("sweep finished", !data[1]);
    removed = stored.size() - 1;
    check($sformatf("%0d BULK events", events.size()), events.size() == removed);
    foreach (events[index]) begin
      check("BULK reason", events[index][127:126] == EVT_BULK && events[index][KEY_BITS-1:0] != key_v);
    end
    events.delete();
    config_read(CFG_OCCUPANCY, data);
    check($sformatf("occupancy after bulk delete %0d", data), data == 64'd1);
    stored.delete();
    stored.push_back(key_v);

    // Aging removes everything left
    config_write(CFG_TIMEOUT, 64'd1);
    config_write(CFG_EPOCH, 64'd16);
    config_write(CFG_SCAN_INTERVAL, 64'd1);
    repeat (100) begin
      repeat (200) @(posedge clk);
      config_read(CFG_OCCUPANCY, data);
      if (data == 0) break;
    end
    check($sformatf("occupancy after aging %0d", data), data == 0);
    repeat (20) @(posedge clk);
    check($sformatf("%0d AGED events", events.size()), events.size() == stored.size());
    foreach (events[index]) begin
      check("AGED reason", events[index][127:126] == EVT_AGED);
    end
    check("V aged out", events.size() != 0 && (events.find_first with (item[KEY_BITS-1:0] == key_v)).size() == 1);
    request(OP_LOOKUP, key_v, '0, response);
    expect_status("lookup V after aging", response, ST_MISS);
    config_read(CFG_COUNT_BASE + 8'd4, data);
    check($sformatf("event count %0d", data), data == 64'(removed + 3));

    if (errors == 0) begin
      $display("SMOKE PASS");
      $finish;
    end else begin
      $display("SMOKE FAIL %0d errors", errors);
      $fatal(1, "smoke test failed");
    end
  end

endmodule
