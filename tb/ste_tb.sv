`timescale 1ns/1ps

// Self-checking top-level testbench of ste
module ste_tb;
  import ste_pkg::*;
  import ste_tb_pkg::*;

  localparam longint RUN_LIMIT = 400000;
  localparam longint ANSWER_LIMIT = 20000;
  localparam int WORKLOAD_EPOCH = 1 << 17;

  real         period_ns = 0.889;
  string       test_name = "basic";
  int unsigned seed = 1;
  bit          trace = 1'b0;

  logic                clk = 1'b0;
  logic                rst_n = 1'b0;
  logic                req_valid = 1'b0;
  logic                req_ready;
  logic [REQ_BITS-1:0] req_data = '0;
  logic                rsp_valid;
  logic                rsp_ready = 1'b0;
  logic [RSP_BITS-1:0] rsp_data;
  logic                evt_valid;
  logic                evt_ready = 1'b0;
  logic [EVT_BITS-1:0] evt_data;
  logic                test_scan_en = 1'b0;
  logic                test_mbist_mode = 1'b0;
  logic [39:0]         test_scan_in = '0;
  logic [39:0]         test_scan_out;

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
    .test_scan_en    (test_scan_en),
    .test_mbist_mode (test_mbist_mode),
    .test_scan_in    (test_scan_in),
    .test_scan_out   (test_scan_out)
  );

  ste_scoreboard sb = new;

  // Clock
  initial begin
    real low_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    low_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(low_ns) clk = 1'b1;
      #(period_ns - low_ns) clk = 1'b0;
    end
  end

  // Bench state shared by the checkers, the driver and the tests
  longint   cycle = 0;
  longint   run_limit = RUN_LIMIT;
  bit       judging = 1'b0;
  bit       rst_q = 1'b0;
  longint   high_edge = 0;
  bit       awaiting_ready = 1'b0;
  bit       rsp_held = 1'b0;
  bit       evt_held = 1'b0;
  logic [RSP_BITS-1:0] rsp_last = '0;
  logic [EVT_BITS-1:0] evt_last = '0;
  bit       drop_queue = 1'b0;
  bit       random_inputs = 1'b0;

  request_t queue [$];
  request_t offered;
  bit       offering = 1'b0;
  bit       taken = 1'b0;
  bit [15:0] next_tag = '0;
  longint   accepted_count = 0;
  bit [15:0] last_accept_tag = '0;

  // Ready patterns: 0 always high, 1 random, 2 long stretches low, 3 held low
  int  rsp_mode = 0;
  int  evt_mode = 0;
  int  gap_permille = 0;
  int  rsp_stretch = 0;
  int  evt_stretch = 0;
  bit  workload_on = 1'b0;

  // Request bursts, counted in edges from the first offer of the burst's first request
  bit        burst_armed = 1'b0;
  bit        burst_on = 1'b0;
  bit [15:0] burst_first_tag = '0;
  int        burst_length = 0;
  int        burst_edges = 0;
  int        burst_accepted = 0;
  int        burst_idle = 0;
  longint    burst_start = 0;
  longint    burst_low [$];

  // Checks and transfers at each rising edge
  always @(posedge clk) begin
    cycle = cycle + 1;
    sb.cycle = cycle;

    if (judging) begin
      if ($isunknown({req_ready, rsp_valid, evt_valid}))
        sb.fail($sformatf("control output unknown: req_ready %b rsp_valid %b evt_valid %b", req_ready, rsp_valid, evt_valid));
      if (!rst_q || cycle - high_edge < 256) begin
        if (req_ready || rsp_valid || evt_valid)
          sb.fail($sformatf("req_ready %b rsp_valid %b evt_valid %b in reset or in the clear after it (edge %0d after release)",
                            req_ready, rsp_valid, evt_valid, cycle - high_edge));
      end
      if (awaiting_ready && rst_n && rst_q) begin
        if (req_ready)
          awaiting_ready = 1'b0;
        else if (cycle - high_edge > 260) begin
          sb.fail("req_ready still low 260 cycles after reset");
          awaiting_ready = 1'b0;
        end
      end
      if (rsp_held && rst_q && (!rsp_valid || rsp_data !== rsp_last))
        sb.fail($sformatf("response %h withdrawn or changed before transfer (now valid %b data %h)", rsp_last, rsp_valid, rsp_data));
      if (evt_held && rst_q && (!evt_valid || evt_data !== evt_last))
        sb.fail($sformatf("event %h withdrawn or changed before transfer (now valid %b data %h)", evt_last, evt_valid, evt_data));
      if (rsp_valid && $isunknown(rsp_data))
        sb.fail($sformatf("response data unknown: %h", rsp_data));
      if (evt_valid && $isunknown(evt_data))
        sb.fail($sformatf("event data unknown: %h", evt_data));

      if (trace && rsp_valid && rsp_ready)
        $display("%0d response %h", cycle, rsp_data);
      if (trace && evt_valid && evt_ready)
        $display("%0d event %h", cycle, evt_data);
      if (trace && req_valid && req_ready)
        $display("%0d request %h%s", cycle, req_data, rst_n ? "" : " dropped by reset");
      if (rsp_valid && rsp_ready)
        sb.on_response(rsp_data);
      if (evt_valid && evt_ready)
        sb.on_event(evt_data);
      if (burst_armed && req_valid && offered.tag == burst_first_tag) begin
        burst_armed = 1'b0;
        burst_on = 1'b1;
        burst_start = cycle;
      end
      if (burst_on) begin
        if (!req_valid)
          burst_idle++;
        else if (!req_ready)
          burst_low.push_back(cycle);
        else
          burst_accepted++;
        burst_edges++;
        if (burst_edges == burst_length)
          burst_on = 1'b0;
      end
      if (req_valid && req_ready) begin
        taken = 1'b1;
        if (rst_n) begin
          offered.accepted = cycle;
          sb.accept(offered);
          accepted_count++;
          last_accept_tag = offered.tag;
        end
      end
    end
    rsp_held = rsp_valid && !rsp_ready;
    evt_held = evt_valid && !evt_ready;
    rsp_last = rsp_data;
    evt_last = evt_data;

    // Reset acts at the first edge that samples rst_n low
    if (!rst_n && (rst_q || !judging)) begin
      sb.reset(test_mbist_mode);
      judging = 1'b1;
      drop_queue = 1'b1;
    end
    if (rst_n && !rst_q && judging) begin
      high_edge = cycle;
      awaiting_ready = 1'b1;
      sb.mbist_mode = test_mbist_mode;
    end
    rst_q = rst_n;

    if (sb.errors >= 40)
      abort("too many errors");
    if (cycle > run_limit)
      abort("watchdog: run limit reached");
    if (sb.order.size() > 0)
      if (cycle - sb.outstanding[sb.order[0]].accepted > ANSWER_LIMIT)
        abort($sformatf("watchdog: %s not answered", sb.describe(sb.outstanding[sb.order[0]])));
  end

  // Request driver and ready patterns, on the falling edge
  always @(negedge clk) begin
    if (random_inputs) begin
      req_valid = 1'($urandom);
      req_data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      rsp_ready = 1'($urandom);
      evt_ready = 1'($urandom);
    end else begin
      if (drop_queue) begin
        queue.delete();
        offering = 1'b0;
        drop_queue = 1'b0;
      end
      if (taken) begin
        offering = 1'b0;
        taken = 1'b0;
      end
      if (!offering) begin
        if (queue.size() == 0 && workload_on)
          queue.push_back(workload_request());
        if (queue.size() > 0 && $urandom_range(999) >= gap_permille) begin
          offered = queue.pop_front();
          offering = 1'b1;
        end
      end
      req_valid = offering;
      if (offering)
        req_data = {offered.opcode, offered.tag, offered.key, offered.operand};
      else
        req_data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      rsp_ready = next_ready(rsp_mode, rsp_stretch);
      evt_ready = next_ready(evt_mode, evt_stretch);
    end
  end

  function automatic bit next_ready(int mode, ref int stretch);
    if (mode == 3)
      return 1'b0;
    if (mode == 1)
      return $urandom_range(99) < 70;
    if (mode == 2) begin
      if (stretch > 0) begin
        stretch--;
        return 1'b0;
      end
      if ($urandom_range(299) == 0)
        stretch = 100 + $urandom_range(400);
      return 1'b1;
    end
    return 1'b1;
  endfunction

  task automatic abort(string text);
    $display("ERROR cycle %0d: %s", cycle, text);
    $display("BENCH FAIL");
    $finish;
  endtask

  // Requests

  function automatic key_t random_key();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic bit [59:0] junk();
    return {$urandom, $urandom};
  endfunction

  function automatic bit [59:0] insert_operand(bit [39:0] translation, bit [7:0] state, bit nat);
    return {11'b0, nat, state, translation};
  endfunction

  function automatic bit [15:0] new_tag();
    do
      next_tag++;
    while (sb.outstanding.exists(next_tag));
    return next_tag;
  endfunction

  function automatic request_t make_request(bit [3:0] opcode, key_t key, bit [59:0] operand);
    request_t req = '{default: '0};
    req.opcode = opcode;
    req.tag = new_tag();
    req.key = key;
    req.operand = operand;
    return req;
  endfunction

  task automatic issue(bit [3:0] opcode, key_t key, bit [59:0] operand);
    queue.push_back(make_request(opcode, key, operand));
  endtask

  task automatic lookup(key_t key);
    issue(OP_LOOKUP, key, junk());
  endtask

  task automatic insert(key_t key, bit nat = 1'b0);
    issue(OP_INSERT, key, insert_operand({$urandom, $urandom}, 8'($urandom), nat));
  endtask

  task automatic delete_key(key_t key);
    issue(OP_DELETE, key, junk());
  endtask

  task automatic bulk_delete(key_t value);
    issue(OP_BULK_DELETE, value, junk());
  endtask

  task automatic cfg_write(bit [7:0] addr, bit [63:0] value);
    issue(OP_CONFIG_WRITE, {48'b0, value}, 60'(addr));
  endtask

  task automatic cfg_read(bit [7:0] addr);
    issue(OP_CONFIG_READ, random_key(), 60'(addr));
  endtask

  task automatic cfg_expect(bit [7:0] addr, bit [63:0] value);
    request_t req = make_request(OP_CONFIG_READ, random_key(), 60'(addr));
    req.has_expect = 1'b1;
    req.expect_value = value;
    queue.push_back(req);
  endtask

  // Sends a request and waits for its answer
  task automatic ask(bit [3:0] opcode, key_t key, bit [59:0] operand, output answer_t answer);
    request_t req = make_request(opcode, key, operand);
    req.keep = 1'b1;
    queue.push_back(req);
    while (!sb.answers.exists(req.tag))
      @(negedge clk);
    answer = sb.answers[req.tag];
    sb.answers.delete(req.tag);
  endtask

  task automatic cfg_value(bit [7:0] addr, output bit [63:0] value);
    answer_t answer;
    ask(OP_CONFIG_READ, random_key(), 60'(addr), answer);
    value = answer.data;
  endtask

  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_idle();
    while (queue.size() > 0 || offering || sb.outstanding.size() > 0)
      @(negedge clk);
  endtask

  // Waits until every due event has come out and none has followed for a while
  task automatic settle();
    longint start = cycle;
    rsp_mode = 0;
    evt_mode = 0;
    wait_idle();
    while (cycle - start < 4000 && (sb.events_due() > 0 || cycle - sb.last_event_cycle < 64))
      @(negedge clk);
  endtask

  task automatic check_state();
    wait_idle();
    for (int i = 0; i < 6; i++)
      cfg_read(CFG_COUNT_BASE + 8'(i));
    cfg_read(CFG_OCCUPANCY);
    for (int w = 0; w < WAYS; w++)
      cfg_read(CFG_WAY_OCCUPANCY_BASE + 8'(w));
    cfg_read(CFG_NAT_FREE);
    cfg_read(CFG_STATUS);
    wait_idle();
  endtask

  // Looks up every stored session, which also relearns their locations
  task automatic verify_all();
    key_t keys [$];
    wait_idle();
    foreach (sb.table_[k])
      keys.push_back(k);
    foreach (keys[i])
      lookup(keys[i]);
    wait_idle();
  endtask

  task automatic release_reset();
    rst_n = 1'b1;
    @(negedge clk);
    while (awaiting_ready)
      @(negedge clk);
  endtask

  task automatic reset_engine(int length = 16, bit mbist = 1'b0);
    @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    test_mbist_mode = mbist;
    cycles(length - 1);
    release_reset();
  endtask

  // The scoreboard forgets at reset whatever is still due, so it is checked first
  task automatic restart_engine();
    settle();
    sb.final_check();
    reset_engine();
  endtask

  // Reads NOW back to back for a while to place the epoch counter
  task automatic calibrate(int reads);
    wait_idle();
    repeat (reads)
      cfg_read(CFG_NOW);
    wait_idle();
  endtask

  // Keys whose row in way w is set by key byte w, under secrets with one bit at 8w + 7
  function automatic key_t cluster_key(int rows_used, int first_row = 0);
    key_t key = random_key();
    for (int w = 0; w < WAYS; w++)
      key[8 * w +: 8] = {<<{8'(first_row + $urandom_range(rows_used - 1))}};
    return key;
  endfunction

  // Key with the given row in each way and zone, under the cluster secrets
  function automatic key_t key_at(int row0, int row1, int row2, int row3, bit [7:0] zone);
    int rows [WAYS] = '{row0, row1, row2, row3};
    key_t key = random_key();
    for (int w = 0; w < WAYS; w++)
      key[8 * w +: 8] = {<<{8'(rows[w])}};
    key[111:104] = zone;
    return key;
  endfunction

  function automatic key_t key_in_way(int way, int row, int other_row, bit [7:0] zone);
    int rows [WAYS];
    foreach (rows[w])
      rows[w] = w == way ? row : other_row;
    return key_at(rows[0], rows[1], rows[2], rows[3], zone);
  endfunction

  function automatic int slots_used(int way, int row);
    int count = 0;
    for (int b = 0; b < BANKS; b++)
      if (sb.slot_map.exists(slot_of(way, row, b)))
        count++;
    return count;
  endfunction

  function automatic int emptiest_way();
    int best = 0;
    for (int w = 1; w < WAYS; w++)
      if (sb.way_count[w] < sb.way_count[best])
        best = w;
    return best;
  endfunction

  function automatic bit in_cluster(key_t key, int first_row, int rows_used = 3);
    for (int w = 0; w < WAYS; w++)
      if (sb.row_of(key, w) < first_row || sb.row_of(key, w) >= first_row + rows_used)
        return 0;
    return 1;
  endfunction

  function automatic bit rows_apart(key_t a, key_t b);
    for (int w = 0; w < WAYS; w++)
      if (sb.row_of(a, w) == sb.row_of(b, w))
        return 0;
    return 1;
  endfunction

  task automatic cluster_secrets();
    for (int w = 0; w < WAYS; w++) begin
      cfg_write(CFG_SECRET_BASE + 8'(2 * w), 64'b1 << (8 * w + 7));
      cfg_write(CFG_SECRET_BASE + 8'(2 * w + 1), 64'b0);
    end
    wait_idle();
  endtask

  function automatic key_t pick(ref key_t keys [$]);
    return keys[$urandom_range(keys.size() - 1)];
  endfunction

  function automatic key_t stored_key();
    key_t keys [$];
    foreach (sb.table_[k])
      keys.push_back(k);
    if (keys.size() == 0)
      return random_key();
    return keys[$urandom_range(keys.size() - 1)];
  endfunction

  // Workload mix: 85% lookups, 7.5% inserts, 7.5% deletes
  key_t hot [$];

  function automatic request_t workload_request();
    int draw = $urandom_range(999);
    int index;
    key_t key;
    while (sb.new_sessions.size() > 0)
      hot.push_back(sb.new_sessions.pop_front());
    if (draw < 850 || hot.size() == 0) begin
      key = (hot.size() > 0 && draw % 10 != 0) ? hot[$urandom_range(hot.size() - 1)] : random_key();
      return make_request(OP_LOOKUP, key, junk());
    end
    if (draw < 925)
      return make_request(OP_INSERT, random_key(), insert_operand({$urandom, $urandom}, 8'($urandom), $urandom_range(3) == 0));
    index = $urandom_range(hot.size() - 1);
    key = hot[index];
    hot[index] = hot[hot.size() - 1];
    void'(hot.pop_back());
    return make_request(OP_DELETE, key, junk());
  endfunction

  // Tests

  task automatic test_basic();
    key_t keys [$];
    answer_t answer;

    cfg_read(CFG_ID);
    cfg_read(CFG_STATUS);
    lookup(random_key());
    delete_key(random_key());
    wait_idle();

    // One at a time, so placement is fully checked
    repeat (40) begin
      keys.push_back(random_key());
      insert(keys[$], $urandom_range(2) == 0);
      wait_idle();
    end
    foreach (keys[i])
      lookup(keys[i]);
    insert(keys[0]);
    insert(keys[1], 1'b1);
    for (int i = 0; i < 10; i++) begin
      delete_key(keys[i]);
      delete_key(keys[i]);
      lookup(keys[i]);
    end
    insert(keys[0]);
    lookup(keys[0]);
    settle();
    check_state();

    ask(OP_LOOKUP, keys[20], junk(), answer);
    $display("lookup latency %0d", answer.latency);
    if (answer.status != ST_OK || answer.latency > 13)
      sb.fail($sformatf("idle lookup answered %s after %0d edges, limit 13", status_name(answer.status), answer.latency));

    // Mixed traffic on a small pool, with repeats of one key back to back
    repeat (20)
      keys.push_back(random_key());
    gap_permille = 300;
    rsp_mode = 1;
    evt_mode = 1;
    repeat (400) begin
      key_t key = pick(keys);
      case ($urandom_range(5))
        0, 1: lookup(key);
        2: insert(key, $urandom_range(1));
        3: delete_key(key);
        4: begin
          insert(key);
          lookup(key);
          delete_key(key);
          lookup(key);
        end
        default: cfg_read(8'($urandom_range(CFG_NOW)));
      endcase
      if ($urandom_range(9) == 0)
        wait_idle();
    end
    gap_permille = 0;
    settle();
    check_state();

    // Deletes back to back hold the low lock entries, so the inserts behind them take upper
    // ones while lookups of other keys pass the hash stage. Keys of a burst share no row, so
    // that no write waits for another.
    cfg_write(CFG_SCAN_INTERVAL, 0);
    for (int round = 0; round < 24; round++) begin
      key_t burst [$];
      key_t fresh [$];
      int count = 4 + round % 8;
      settle();
      foreach (sb.table_[k])
        if (burst.size() < count / 2 && key_apart(k, burst))
          burst.push_back(k);
      while (burst.size() < count)
        burst.push_back(fresh_key_apart(burst));
      repeat (2) begin
        fresh.push_back(fresh_key_apart(burst));
        burst.push_back(fresh[$]);
      end
      for (int i = 0; i < count; i++)
        delete_key(burst[i]);
      foreach (fresh[i])
        insert(fresh[i], $urandom_range(1));
      repeat (4)
        lookup(random_key());
      wait_idle();
      foreach (fresh[i])
        lookup(fresh[i]);
    end
    cfg_write(CFG_SCAN_INTERVAL, DEFAULT_SCAN_INTERVAL);
    settle();
    check_state();
    peak_bursts();
  endtask

  function automatic bit key_apart(key_t key, ref key_t others [$]);
    foreach (others[i])
      if (!rows_apart(key, others[i]))
        return 0;
    return 1;
  endfunction

  function automatic key_t fresh_key_apart(ref key_t others [$]);
    key_t key;
    do
      key = random_key();
    while (!key_apart(key, others));
    return key;
  endfunction

  // Request bursts

  localparam int BURST_EDGES = 1024;
  localparam int BURST_SESSIONS = 64;
  localparam int AGING_INTERVAL = 32;
  localparam int SWEEP_INTERVAL = 16;
  localparam int STALE_SESSIONS = 16;

  function automatic request_t kept_request(bit [3:0] opcode, key_t key);
    request_t req = make_request(opcode, key, junk());
    req.keep = 1'b1;
    return req;
  endfunction

  // Offers the requests back to back with rsp_ready and evt_ready high, records the first
  // length edges from the first offer, and checks every answer. A lookup must hit with its
  // stored word.
  task automatic run_burst(ref request_t requests [$], input int length);
    bit [63:0] words [int];

    settle();
    burst_low.delete();
    burst_edges = 0;
    burst_accepted = 0;
    burst_idle = 0;
    burst_length = length;
    burst_first_tag = requests[0].tag;
    foreach (requests[i])
      if (requests[i].opcode == OP_LOOKUP && sb.table_.exists(requests[i].key))
        words[requests[i].tag] = sb.table_[requests[i].key].result;
    burst_armed = 1'b1;
    foreach (requests[i])
      queue.push_back(requests[i]);
    wait_idle();
    if (burst_armed || burst_on || burst_edges != length || burst_idle != 0)
      sb.fail($sformatf("burst of %0d requests offered on %0d of %0d edges", requests.size(), burst_edges - burst_idle, length));

    foreach (requests[i]) begin
      int tag = requests[i].tag;
      string text = $sformatf("burst request %0d (%s tag %h key %h)", i, op_name(requests[i].opcode), tag, requests[i].key);
      answer_t answer;
      if (!sb.answers.exists(tag)) begin
        sb.fail($sformatf("%s has no answer", text));
        continue;
      end
      answer = sb.answers[tag];
      sb.answers.delete(tag);
      if (answer.status != ST_OK)
        sb.fail($sformatf("%s answered %s", text, status_name(answer.status)));
      else if (requests[i].opcode == OP_LOOKUP && (!words.exists(tag) || answer.data[47:0] != words[tag][47:0]))
        sb.fail($sformatf("%s answered word %h, stored %h", text, answer.data, words.exists(tag) ? words[tag] : 64'b0));
    end
  endtask

  function automatic string edge_list(longint edges [$]);
    string text = "";
    foreach (edges[i])
      if (i < 12)
        text = {text, $sformatf(" %0d", edges[i] - burst_start)};
    if (edges.size() > 12)
      text = {text, $sformatf(" and %0d more", edges.size() - 12)};
    return edges.size() == 0 ? " none" : text;
  endfunction

  // Issue slots of the last burst, and the edges at which req_ready must then be low.
  // The burst's requests leave E1 in order from its third edge, one in every slot that no
  // internal command takes. Each needs one of the RESPONSE_PLACES places, and with rsp_ready
  // high a place comes back 11 slots after it was taken, so a request waits while those
  // issued in the 10 slots before it hold every place. A slot lost at edge t stores the
  // request accepted then in the skid buffer, and req_ready is low at edge t + 1 only.
  //
  // Internal commands: aging scan steps every aging_interval slots (phase taken from the
  // first lost slot that no place explains), the first LOAD_MASK of a BULK_DELETE that starts
  // a sweep, whose steps follow from the slot after its own and then every sweep_interval
  // slots, and a refresh 9 slots after the issue of each lookup marked stale.
  task automatic expect_slots(string name, ref request_t requests [$], input int aging_interval, input int sweep_interval,
                              ref bit stale [int]);
    longint first = burst_start + 2;
    longint last = burst_start + burst_length - 1;
    bit observed [longint];
    bit issued [longint];
    bit refresh [longint];
    longint expected [$];
    longint phase = -1;
    longint step = -1;
    int next = 0;
    int internal_count = 0;
    bit mask_loaded = 0;
    bit same;

    foreach (burst_low[i])
      observed[burst_low[i] - 1] = 1;
    for (longint t = first; t < last; t++) begin
      int recent = 0;
      bit places_used;
      bit internal = refresh.exists(t) || t == step;
      for (longint u = t - 10; u < t; u++)
        if (issued.exists(u))
          recent++;
      places_used = recent >= RESPONSE_PLACES;
      if (aging_interval > 0 && phase < 0 && observed.exists(t) && !places_used && !internal)
        phase = t;
      if (phase >= 0 && (t - phase) % aging_interval == 0)
        internal = 1;
      if (t == step)
        step += sweep_interval;

      if (internal || places_used) begin
        expected.push_back(t + 1);
        if (internal)
          internal_count++;
      end else if (requests[next].opcode == OP_BULK_DELETE && !mask_loaded) begin
        expected.push_back(t + 1);
        internal_count++;
        mask_loaded = 1;
      end else begin
        issued[t] = 1;
        if (requests[next].opcode == OP_BULK_DELETE)
          step = t + 1;
        if (stale.exists(next))
          refresh[t + 9] = 1;
        next++;
      end
    end

    same = expected.size() == burst_low.size();
    foreach (expected[i])
      if (same && expected[i] != burst_low[i])
        same = 0;
    $display("# %s: %0d of %0d accepted, req_ready low at %0d edges (%0d internal commands, %0d response-place stalls)",
             name, burst_accepted, burst_length, burst_low.size(), internal_count, expected.size() - internal_count);
    if (aging_interval > 0 && (phase < 0 || phase >= first + 2 * aging_interval))
      sb.fail($sformatf("%s: no scan step in the first %0d slots of the burst", name, 2 * aging_interval));
    if (!same)
      sb.fail($sformatf("%s: req_ready low at burst edges%s, expected at%s", name, edge_list(burst_low), edge_list(expected)));
  endtask

  function automatic int burst_permille();
    return burst_accepted * 1000 / burst_length;
  endfunction

  // Lookups offered on every cycle, first with nothing else to issue, then beside aging scan
  // steps, a sweep and refreshes. Each session has a row of its own in every way, so that
  // nothing in a burst waits for a lock.
  task automatic peak_bursts();
    key_t keys [$];
    request_t requests [$];
    bit stale [int];
    bit [63:0] now_before;
    bit [63:0] now_after;
    key_t value;

    restart_engine();
    cluster_secrets();
    cfg_write(CFG_SCAN_INTERVAL, 0);
    for (int i = 0; i < BURST_SESSIONS; i++) begin
      keys.push_back(key_at(128 + i, 128 + i, 128 + i, 128 + i, 8'd1));
      insert(keys[$], $urandom_range(1));
    end
    settle();

    // Nothing else to issue: no scan step, no write, every stamp at NOW
    for (int i = 0; i < BURST_EDGES + 32; i++)
      requests.push_back(kept_request(OP_LOOKUP, keys[i % BURST_SESSIONS]));
    run_burst(requests, BURST_EDGES);
    expect_slots("uncontended burst", requests, 0, 0, stale);
    $display("FIGURE peak_permille %0d", burst_permille());
    if (burst_permille() < 1000)
      sb.fail($sformatf("peak rate %0d per 1000 cycles, below 1000: req_ready low at burst edges%s",
                        burst_permille(), edge_list(burst_low)));

    // Aging scan steps that find nothing to remove
    cfg_write(CFG_SCAN_INTERVAL, AGING_INTERVAL);
    cycles(4 * AGING_INTERVAL);
    requests.delete();
    for (int i = 0; i < BURST_EDGES + 32; i++)
      requests.push_back(kept_request(OP_LOOKUP, keys[i % BURST_SESSIONS]));
    run_burst(requests, BURST_EDGES);
    expect_slots($sformatf("aging scan at SCAN_INTERVAL %0d", AGING_INTERVAL), requests, AGING_INTERVAL, 0, stale);
    $display("FIGURE peak_aging_permille %0d", burst_permille());

    // A sweep that matches nothing, started from within the burst. The scanner stands near
    // row 10 after the aging burst and the burst's 64 steps cover 16 rows, so no step meets
    // a session to rewrite (rows 128 to 191) before the burst ends.
    cfg_write(CFG_SCAN_INTERVAL, 0);
    cfg_write(CFG_SWEEP_INTERVAL, SWEEP_INTERVAL);
    cfg_write(CFG_MASK_LO, 0);
    cfg_write(CFG_MASK_HI, 48'hFF << 40);
    value = random_key();
    value[111:104] = 8'hEE;
    requests.delete();
    for (int i = 0; i < BURST_EDGES + 32; i++)
      requests.push_back(i == 8 ? kept_request(OP_BULK_DELETE, value) : kept_request(OP_LOOKUP, keys[i % BURST_SESSIONS]));
    run_burst(requests, BURST_EDGES);
    expect_slots($sformatf("sweep at SWEEP_INTERVAL %0d", SWEEP_INTERVAL), requests, 0, SWEEP_INTERVAL, stale);
    $display("FIGURE peak_sweep_permille %0d", burst_permille());
    wait_sweep();
    settle();

    // Refreshes of sessions stamped before the last epoch change, one every 48 lookups among
    // sessions already refreshed in the current epoch
    cfg_write(CFG_EPOCH, 8192);
    do begin
      cycles(64);
      cfg_value(CFG_NOW, now_before);
    end while (now_before == 0);
    for (int i = STALE_SESSIONS; i < BURST_SESSIONS; i++)
      lookup(keys[i]);
    wait_idle();
    requests.delete();
    for (int i = 0; i < BURST_EDGES + 32; i++) begin
      int fresh = BURST_SESSIONS - STALE_SESSIONS;
      if (i % fresh == 0 && i / fresh < STALE_SESSIONS) begin
        stale[i] = 1;
        requests.push_back(kept_request(OP_LOOKUP, keys[i / fresh]));
      end else
        requests.push_back(kept_request(OP_LOOKUP, keys[STALE_SESSIONS + i % fresh]));
    end
    run_burst(requests, BURST_EDGES);
    cfg_value(CFG_NOW, now_after);
    if (now_after != now_before)
      sb.fail($sformatf("NOW moved from %0d to %0d during the refresh burst", now_before, now_after));
    expect_slots("refreshes", requests, 0, 0, stale);
    $display("FIGURE peak_touch_permille %0d", burst_permille());

    cfg_write(CFG_EPOCH, DEFAULT_EPOCH);
    settle();
    check_state();
  endtask

  // Full target rows whose sessions have free slots in their other rows, from low to high,
  // then an insert into them
  task automatic walk_one_move(int target, int low = 200, int high = 249);
    int tries = 0;
    bit full = 0;
    answer_t answer;
    while (!full && tries < 40 * WAYS * BANKS) begin
      int way = emptiest_way();
      full = 1;
      for (int w = 0; w < WAYS; w++)
        if (slots_used(w, target) < BANKS)
          full = 0;
      if (full)
        break;
      if (slots_used(way, target) < BANKS)
        insert(key_in_way(way, target, $urandom_range(low, high), 8'd1), $urandom_range(1));
      else
        insert(key_at($urandom_range(low, high), $urandom_range(low, high), $urandom_range(low, high), $urandom_range(low, high), 8'd2));
      wait_idle();
      tries++;
    end
    if (!full)
      sb.fail($sformatf("rows %0d still have free slots after %0d inserts", target, tries));
    ask(OP_INSERT, key_at(target, target, target, target, 8'd3), insert_operand({$urandom, $urandom}, 8'($urandom), 1'b0), answer);
    if (answer.status != ST_OK)
      sb.fail($sformatf("insert into full rows %0d answered %s, though every session there has a free slot in another way",
                        target, status_name(answer.status)));
    verify_all();
  endtask

  task automatic test_displace();
    int fulls;
    key_t gone [$];
    key_t history [$];
    longint start;

    cluster_secrets();

    // Row 250 + round of every way is filled with sessions whose other rows have free
    // slots. An insert into the full row must then find a free slot at its walk's first
    // victim, whichever it picks, and answer OK. Inserts land in the emptiest way, so each
    // insert is a key with the target row in that way, or a filler to even the ways out.
    for (int round = 0; round < 3; round++)
      walk_one_move(250 + round);
    check_state();

    // Rows 0 to 2 of every way hold the 12 x BANKS slots of every cluster key, filled to a third
    repeat (WAYS * BANKS) begin
      insert(cluster_key(3), $urandom_range(1));
      wait_idle();
    end
    verify_all();

    fulls = 0;
    for (int burst = 0; burst < 20 && fulls < 6; burst++) begin
      int full_before = sb.count_full;
      repeat (5) begin
        insert(cluster_key(3), $urandom_range(1));
        if (sb.table_.size() > 0)
          lookup(stored_key());
      end
      cfg_read(CFG_STATUS);
      wait_idle();
      fulls += sb.count_full - full_before;
      if (burst % 3 == 2)
        verify_all();
    end
    verify_all();
    settle();
    check_state();

    // A FULL must leave every session where it was
    repeat (4) begin
      verify_all();
      insert(cluster_key(3), 1'b1);
      wait_idle();
      verify_all();
    end
    check_state();

    // Free some slots and walk through them
    repeat (6)
      delete_key(stored_key());
    repeat (8) begin
      insert(cluster_key(3));
      lookup(stored_key());
    end
    wait_idle();
    verify_all();
    settle();
    check_state();

    // Deletes right behind walking inserts, which must not bring the sessions back
    repeat (16) begin
      key_t victim = stored_key();
      insert(cluster_key(3), $urandom_range(1));
      delete_key(victim);
      lookup(victim);
      insert(cluster_key(3));
      lookup(victim);
      gone.push_back(victim);
      if ($urandom_range(3) == 0)
        wait_idle();
    end
    settle();
    foreach (gone[i])
      lookup(gone[i]);
    verify_all();
    check_state();

    // Walks while other writes fill the lock table, some of them in the walk's rows
    gone.delete();
    repeat (24) begin
      key_t victim = stored_key();
      insert(cluster_key(3), $urandom_range(1));
      repeat (4)
        insert(random_key());
      delete_key(victim);
      gone.push_back(victim);
      insert(cluster_key(3));
      repeat (2)
        lookup(stored_key());
      if ($urandom_range(2) == 0)
        wait_idle();
    end
    settle();
    foreach (gone[i])
      lookup(gone[i]);
    verify_all();
    check_state();

    // Four walking inserts, one per cluster, keep their locks while up to a dozen deletes
    // take the rest of the lock table. A lookup stalls behind its delete and holds up
    // everything after it, so only the first lookup can show a lost or moved lock.
    for (int base = 64; base < 256; base += 64) begin
      repeat (4 * WAYS * BANKS) begin
        insert(cluster_key(3, base));
        if ($urandom_range(7) == 0)
          wait_idle();
      end
    end
    repeat (16 * WAYS)
      insert(random_key());
    wait_idle();
    verify_all();

    // Scan steps every cycle take lock entries too, with nothing old enough to age
    cfg_write(CFG_SCAN_INTERVAL, 1);
    for (int round = 0; round < 36; round++) begin
      key_t walkers [4];
      key_t deleted [$];
      key_t spread [$];
      key_t near [$];
      int count = 1 + round % 12;
      int first_check = count - 1 - $urandom_range(count > 8 ? 7 : count - 1);
      bit late = round % 3 == 2;

      for (int c = 0; c < 4; c++) begin
        int tries = 0;
        do begin
          walkers[c] = cluster_key(3, 64 * c);
          tries++;
        end while (!rows_full(walkers[c]) && tries < 50);
      end
      foreach (sb.table_[k]) begin
        if (in_cluster(k, 0) && rows_apart(k, walkers[0]))
          near.push_back(k);
        else if (!in_cluster(k, 0) && !in_cluster(k, 64) && !in_cluster(k, 128) && !in_cluster(k, 192))
          spread.push_back(k);
      end
      if (spread.size() < 24)
        break;

      // With late set, the deletes start about when the first walk probes its victims,
      // and the first of them is in that walk's cluster
      foreach (walkers[c])
        insert(walkers[c]);
      if (late)
        repeat (14)
          lookup(spread[$urandom_range(spread.size() - 1)]);
      for (int i = 0; i < count; i++) begin
        key_t key;
        if (late && i == 0 && near.size() > 0)
          key = near[$urandom_range(near.size() - 1)];
        else begin
          int index = $urandom_range(spread.size() - 1);
          key = spread[index];
          spread.delete(index);
        end
        delete_key(key);
        deleted.push_back(key);
      end
      lookup(deleted[first_check]);
      foreach (deleted[i])
        lookup(deleted[i]);
      wait_idle();
      repeat (count)
        insert(random_key());
      wait_idle();
    end

    // The same with no aging scan steps, so that deletes fill the entries above the four
    // walkers, and the last delete of each burst (the deepest entry) is checked at once: by
    // a lookup, which must miss, or by a second delete, which must miss with no event. The
    // response credits bound the deletes in flight beside the walkers, so bursts are short.
    // A sweep that matches nothing runs in the odd rounds, so that scan steps slowed by
    // rewriting every session of the full cluster rows take entries as well.
    cfg_write(CFG_SCAN_INTERVAL, 0);
    cfg_write(CFG_SWEEP_INTERVAL, 1);
    cfg_write(CFG_MASK_LO, 0);
    cfg_write(CFG_MASK_HI, 48'hFF << 40);
    for (int round = 0; round < 24; round++) begin
      key_t walkers [4];
      key_t deleted [$];
      key_t spread [$];
      int count = 5 + round % 4;

      verify_all();
      if (round % 2 == 1) begin
        key_t value = random_key();
        value[111:104] = 8'hEE;
        bulk_delete(value);
      end
      for (int c = 0; c < 4; c++) begin
        int tries = 0;
        do begin
          walkers[c] = cluster_key(3, 64 * c);
          tries++;
        end while (!rows_full(walkers[c]) && tries < 50);
      end
      foreach (sb.table_[k])
        if (!in_cluster(k, 0) && !in_cluster(k, 64) && !in_cluster(k, 128) && !in_cluster(k, 192))
          spread.push_back(k);
      if (spread.size() < 24)
        break;

      foreach (walkers[c])
        insert(walkers[c]);
      for (int i = 0; i < count; i++) begin
        int index = $urandom_range(spread.size() - 1);
        deleted.push_back(spread[index]);
        spread.delete(index);
        delete_key(deleted[$]);
      end
      if (round / 4 % 2 == 0)
        lookup(deleted[$]);
      else
        delete_key(deleted[$]);
      foreach (deleted[i])
        lookup(deleted[i]);
      wait_idle();
      repeat (count)
        insert(random_key());
      wait_idle();
    end
    cfg_write(CFG_SCAN_INTERVAL, 32);
    settle();
    verify_all();
    check_state();

    // Half the sessions (key bit 111 set) leave by one sweep, wherever the walks above have
    // moved them, since each keeps the generation of its insert
    cfg_write(CFG_MASK_LO, 0);
    cfg_write(CFG_MASK_HI, 48'h8000_0000_0000);
    bulk_delete({1'b1, 111'b0});
    wait_sweep();
    settle();
    verify_all();
    check_state();

    // Refreshes queued just ahead of the walks that move the same sessions
    cfg_write(CFG_CONTROL, 0);
    cfg_write(CFG_EPOCH, 64);
    calibrate(80);
    repeat (8) begin
      key_t keys [$];
      cycles(70);
      foreach (sb.table_[k])
        keys.push_back(k);
      foreach (keys[i]) begin
        lookup(keys[i]);
        if (i % 4 == 3)
          insert(cluster_key(3), $urandom_range(1));
      end
      wait_idle();
      verify_all();
    end
    settle();
    check_state();

    // Walks in rows that the scanner is emptying of aged sessions
    cfg_write(CFG_TIMEOUT, 2);
    cfg_write(CFG_EPOCH, 16);
    cfg_write(CFG_SCAN_INTERVAL, 1);
    cfg_write(CFG_CONTROL, 1);
    calibrate(40);
    foreach (sb.table_[k])
      history.push_back(k);
    start = cycle;
    while (cycle - start < 3000) begin
      key_t key = cluster_key(3);
      history.push_back(key);
      insert(key, $urandom_range(1));
      lookup(pick(history));
      cycles($urandom_range(12));
    end
    settle();
    foreach (history[i])
      if (!sb.table_.exists(history[i]))
        lookup(history[i]);
    wait_idle();
    settle();
    check_state();

    // A zero mask takes every session, wherever a walk has moved it, since each keeps the
    // generation of its insert
    cfg_write(CFG_CONTROL, 0);
    cfg_write(CFG_MASK_LO, 0);
    cfg_write(CFG_MASK_HI, 0);
    bulk_delete(random_key());
    wait_sweep();
    settle();
    if (sb.table_.size() != 0)
      sb.fail($sformatf("%0d sessions left after a bulk delete with a zero mask", sb.table_.size()));
    check_state();
    first_generation_walks();
    walk_beside_insert();
  endtask

  // Walks right after reset move sessions that no sweep has rewritten yet, and the first
  // sweep must still take every one of them wherever it was moved
  task automatic first_generation_walks();
    restart_engine();
    cluster_secrets();
    cfg_write(CFG_SCAN_INTERVAL, 0);
    for (int round = 0; round < 12; round++)
      walk_one_move(244 + round, 100, 243);
    cfg_write(CFG_MASK_LO, 0);
    cfg_write(CFG_MASK_HI, 0);
    bulk_delete(random_key());
    wait_sweep();
    settle();
    if (sb.table_.size() != 0)
      sb.fail($sformatf("%0d sessions left after the first bulk delete with a zero mask", sb.table_.size()));
    check_state();
  endtask

  // An insert that writes a row of way 0 while a walk looks for a free slot there. Row 20
  // is full in every way and way 0 is kept the fullest, so that each round's keys land
  // where they are meant to. In round i the walker's rows are 60 + i in every way, the
  // sessions there in ways 1 to 3 have their free row 100 + i in way 0, and the insert
  // behind the walker can only go to that row. While the insert holds the row, the walk
  // must not move a victim into it. The lookups in between vary in number, so that the
  // insert meets the walk's first probe at every offset.
  task automatic walk_beside_insert();
    restart_engine();
    cluster_secrets();
    cfg_write(CFG_SCAN_INTERVAL, 0);
    repeat (WAYS * BANKS)
      insert(key_at(20, 20, 20, 20, 8'd1));
    for (int i = 0; i < 40; i++)
      insert(key_at(21 + i % 10, 20, 20, 20, 8'd2));
    wait_idle();
    for (int round = 0; round < 36; round++) begin
      int walk_row = 60 + round;
      int free_row = 100 + round;
      key_t keys [$];
      repeat (3 * BANKS) begin
        keys.push_back(key_at(free_row, walk_row, walk_row, walk_row, 8'd3));
        insert(keys[$]);
      end
      repeat (BANKS) begin
        keys.push_back(key_at(walk_row, 20, 20, 20, 8'd4));
        insert(keys[$]);
      end
      wait_idle();
      foreach (keys[i])
        lookup(keys[i]);
      keys.push_back(key_at(walk_row, walk_row, walk_row, walk_row, 8'd5));
      insert(keys[$]);
      repeat (6 + round % 18)
        lookup(random_key());
      keys.push_back(key_at(free_row, 20, 20, 20, 8'd6));
      insert(keys[$]);
      wait_idle();
      foreach (keys[i])
        lookup(keys[i]);
      wait_idle();
    end
    verify_all();
    check_state();
  endtask

  task automatic test_epoch();
    key_t keys [$];

    cfg_write(CFG_EPOCH, 5);
    calibrate(48);
    repeat (32) begin
      keys.push_back(random_key());
      insert(keys[$], $urandom_range(1));
    end
    wait_idle();

    // Same key back to back while NOW advances every 16 cycles
    for (int round = 0; round < 120; round++) begin
      key_t key = pick(keys);
      lookup(key);
      lookup(key);
      delete_key(key);
      lookup(key);
      insert(key, $urandom_range(1));
      lookup(key);
      lookup(pick(keys));
      if ($urandom_range(3) == 0)
        cycles($urandom_range(20));
      if (round % 12 == 11)
        wait_idle();
    end
    settle();
    calibrate(4);
    check_state();
  endtask

  // With SCAN_INTERVAL 16 or more, events flowing and no writes, a session leaves within
  // one pass of on-time steps after it is aged. Only misses and register reads run meanwhile.
  task automatic expect_aged_out(int lookup_permille);
    longint quiet;
    longint deadline [key_t];
    longint last = 0;

    settle();
    quiet = cycle;
    foreach (sb.table_[k]) begin
      deadline[k] = sb.aged_by(sb.table_[k]);
      if (deadline[k] < quiet)
        deadline[k] = quiet;
      deadline[k] += longint'(sb.scan_interval) * SWEEP_STEPS + 128;
      if (deadline[k] > last)
        last = deadline[k];
    end
    while (cycle <= last) begin
      if ($urandom_range(999) < lookup_permille)
        lookup(random_key());
      if ($urandom_range(63) == 0)
        cfg_read(CFG_NOW);
      @(negedge clk);
      foreach (deadline[k])
        if (cycle == deadline[k] && sb.table_.exists(k))
          sb.fail($sformatf("session %h (stamp at most %0d, rows %0d %0d %0d %0d) still stored %0d cycles after it aged at NOW %0d",
                            k, sb.table_[k].touched != 0 ? sb.now_hi(sb.table_[k].touched) : sb.table_[k].stamp_lo,
                            sb.row_of(k, 0), sb.row_of(k, 1), sb.row_of(k, 2), sb.row_of(k, 3),
                            longint'(sb.scan_interval) * SWEEP_STEPS + 128, sb.now_lo(cycle)));
    end
    settle();
  endtask

  task automatic test_aging();
    key_t kept [$];
    key_t idle [$];
    longint start;

    // Fast scan with a stalled event consumer, where no time bound holds
    cfg_write(CFG_TIMEOUT, 8);
    cfg_write(CFG_SCAN_INTERVAL, 2);
    cfg_write(CFG_EPOCH, 64);
    calibrate(140);
    repeat (48) begin
      kept.push_back(random_key());
      insert(kept[$], $urandom_range(1));
      idle.push_back(random_key());
      insert(idle[$], $urandom_range(1));
    end
    wait_idle();
    start = cycle;
    evt_mode = 2;
    while (cycle - start < 4000) begin
      foreach (kept[i])
        lookup(kept[i]);
      if ($urandom_range(3) == 0)
        cfg_read(CFG_NOW);
      cycles(128);
      if (cycle - start > 1500)
        evt_mode = 0;
    end
    settle();
    foreach (kept[i])
      if (!sb.table_.exists(kept[i]))
        sb.fail($sformatf("session %h aged although it was looked up", kept[i]));
    verify_all();
    check_state();

    // On-time steps remove everything left within one pass
    cfg_write(CFG_SCAN_INTERVAL, 16);
    repeat (32)
      insert(random_key(), $urandom_range(1));
    wait_idle();
    calibrate(8);
    expect_aged_out(125);
    if (sb.table_.size() != 0)
      sb.fail($sformatf("%0d sessions left after the aging pass", sb.table_.size()));
    check_state();

    // Nothing ages while aging is off. Full rows then make every step remove all banks.
    cluster_secrets();
    cfg_write(CFG_CONTROL, 0);
    kept.delete();
    repeat (2 * WAYS * BANKS - 2) begin
      kept.push_back(cluster_key(2));
      insert(kept[$], $urandom_range(1));
    end
    wait_idle();
    cycles(2600);
    foreach (kept[i])
      lookup(kept[i]);
    wait_idle();
    check_state();

    cfg_write(CFG_CONTROL, 1);
    wait_idle();
    expect_aged_out(500);
    check_state();

    // Steps stalled on a full event FIFO, then an insert into the rows being emptied
    cluster_secrets();
    cfg_write(CFG_EPOCH, 16);
    cfg_write(CFG_TIMEOUT, 1);
    cfg_write(CFG_SCAN_INTERVAL, 1);
    for (int round = 0; round < 4; round++) begin
      key_t first = cluster_key(2);
      key_t again = random_key();
      insert(first, 1'b1);
      repeat (2 * WAYS * BANKS - 5)
        insert(cluster_key(2), $urandom_range(1));
      wait_idle();
      evt_mode = 3;
      cycles(1200);
      again[31:0] = first[31:0];
      insert(again, 1'b1);
      evt_mode = 0;
      insert(cluster_key(2));
      settle();
    end

    // Lookups every cycle while the scan step reaches an aged session
    for (int round = 0; round < 3; round++) begin
      key_t key = random_key();
      insert(key, 1'b1);
      wait_idle();
      cycles(20);
      repeat (1100) begin
        lookup(key);
        @(negedge clk);
      end
      settle();
    end
    check_state();
    aging_beside_deletes();
    deletes_beside_steps();
  endtask

  // Delete streams beside the scanner

  // The allowance covers the first and the last step, the events or the STATUS read that
  // show the end, and a few steps held while deletes accepted earlier still take event places
  localparam int SCANNER_MARGIN = 16;
  localparam int PASS_ALLOWANCE = 256;
  localparam int AGING_SESSIONS = 5000;
  localparam int EARLY_WINDOW = 10000;

  // No row of the key lies within SCANNER_MARGIN rows of the one visited now by a scanner that
  // left way 0 row 0 at cycle start and steps every interval cycles
  function automatic bit clear_of_scanner(key_t key, longint start, int interval);
    int row = int'((cycle - start) / interval / WAYS % ROWS);
    for (int w = 0; w < WAYS; w++) begin
      int distance = (int'(sb.row_of(key, w)) - row + ROWS) % ROWS;
      if (distance <= SCANNER_MARGIN || distance >= ROWS - SCANNER_MARGIN)
        return 0;
    end
    return 1;
  endfunction

  // Key for the next delete
  function automatic key_t delete_candidate(ref key_t pool [$], input longint start, input int interval);
    key_t key;
    for (int tries = 0; tries < 8 && pool.size() > 0; tries++) begin
      key = pool.pop_front();
      if (!sb.table_.exists(key))
        continue;
      if (clear_of_scanner(key, start, interval))
        return key;
      pool.push_back(key);
    end
    do
      key = random_key();
    while (!clear_of_scanner(key, start, interval));
    return key;
  endfunction

  // Next pair of the stream
  task automatic offer_pair(ref key_t pool [$], input longint start, input int interval, input bit poll, input int pair);
    delete_key(delete_candidate(pool, start, interval));
    if (poll && pair % 4 == 3)
      cfg_read(CFG_STATUS);
    else
      lookup(random_key());
  endtask

  // The deletes keep off the rows near the scanner, so that no step meets write traffic on
  // its rows. The deadline holds one more interval for the first step after the restart.
  task automatic aging_beside_deletes();
    key_t stored [$];
    key_t pool [$];
    longint start;
    longint stream_start;
    longint deadline;
    int aged_start;
    int aged_early = -1;
    int deleted_start;
    int left = 0;
    int pair = 0;
    longint last = 0;

    restart_engine();
    cfg_write(CFG_SCAN_INTERVAL, 0);
    repeat (AGING_SESSIONS)
      insert(random_key(), $urandom_range(3) == 0);
    settle();
    foreach (sb.table_[k]) begin
      stored.push_back(k);
      if ($urandom_range(1))
        pool.push_back(k);
    end

    // Every session aged at once
    cfg_write(CFG_TIMEOUT, 0);
    cfg_write(CFG_SCAN_INTERVAL, AGING_INTERVAL);
    wait_idle();
    start = cycle;
    deadline = start + longint'(AGING_INTERVAL) * (SWEEP_STEPS + 1) + PASS_ALLOWANCE;
    cycles(300);

    // Half of them deleted meanwhile
    stream_start = cycle;
    aged_start = sb.reason_count[EVT_AGED];
    deleted_start = sb.count_delete;
    while (cycle < deadline) begin
      while (queue.size() < 2) begin
        offer_pair(pool, start, AGING_INTERVAL, 1'b0, pair);
        pair++;
      end
      @(negedge clk);
      if (aged_early < 0 && cycle - stream_start >= EARLY_WINDOW)
        aged_early = sb.reason_count[EVT_AGED] - aged_start;
    end
    wait_idle();

    // Events that came after the deadline count as late
    foreach (stored[i]) begin
      if (sb.table_.exists(stored[i]))
        left++;
      else if (sb.removed_at.exists(stored[i])) begin
        if (sb.removed_at[stored[i]] > deadline)
          left++;
        if (sb.removed_at[stored[i]] > last)
          last = sb.removed_at[stored[i]];
      end
    end
    $display("# aging beside deletes: %0d AGED events in the first %0d cycles of the stream (%0d steps due), %0d AGED and %0d deletes answered OK in %0d cycles",
             aged_early, EARLY_WINDOW, EARLY_WINDOW / AGING_INTERVAL, sb.reason_count[EVT_AGED] - aged_start,
             sb.count_delete - deleted_start, deadline - stream_start);
    $display("# aging beside deletes: %0d of %0d sessions aged at TIMEOUT 0 still stored %0d cycles after SCAN_INTERVAL %0d was written, last AGED event at %0d",
             left, stored.size(), deadline - start, AGING_INTERVAL, last - start);
    $display("FIGURE aging_delete_left %0d", left);
    if (left > 0)
      sb.fail($sformatf("aging beside deletes: %0d of %0d aged sessions still stored %0d cycles after SCAN_INTERVAL %0d was written, one pass of %0d steps and %0d cycles of allowance",
                        left, stored.size(), deadline - start, AGING_INTERVAL, SWEEP_STEPS, AGING_INTERVAL + PASS_ALLOWANCE));

    // Sessions left by a late scanner
    foreach (sb.table_[k])
      delete_key(k);
    settle();
    check_state();
  endtask

  localparam int PACE_WINDOW = 3000;
  localparam int PACE_SPAN = 300;
  localparam int PACE_SPACING = 30;

  // Deletes on every cycle, from the pool and then of absent keys
  task automatic delete_pace(string name, string figure, ref key_t pool [$]);
    bit [15:0] tags [$];
    int answered [PACE_WINDOW / PACE_SPAN];
    int fewest;
    int total = 0;
    longint start = cycle;

    foreach (answered[i])
      answered[i] = 0;
    while (cycle - start < PACE_WINDOW) begin
      while (queue.size() < 2) begin
        request_t req = kept_request(OP_DELETE, pool.size() > 0 ? pool.pop_front() : random_key());
        queue.push_back(req);
        tags.push_back(req.tag);
      end
      @(negedge clk);
      for (int i = tags.size() - 1; i >= 0; i--)
        if (sb.answers.exists(tags[i])) begin
          if (cycle - start < PACE_WINDOW) begin
            answered[(cycle - start) / PACE_SPAN]++;
            total++;
          end
          sb.answers.delete(tags[i]);
          tags.delete(i);
        end
    end
    wait_idle();
    foreach (tags[i])
      if (sb.answers.exists(tags[i]))
        sb.answers.delete(tags[i]);

    fewest = answered[0];
    foreach (answered[i])
      if (answered[i] < fewest)
        fewest = answered[i];
    $display("# deletes beside %s: %0d answered in %0d cycles, at least %0d in every %0d", name, total, PACE_WINDOW, fewest, PACE_SPAN);
    $display("FIGURE %s %0d", figure, fewest);
    if (fewest < PACE_SPAN / PACE_SPACING)
      sb.fail($sformatf("deletes beside %s: only %0d answered in a span of %0d cycles, below one per %0d cycles",
                        name, fewest, PACE_SPAN, PACE_SPACING));
  endtask

  // The steps at SCAN_INTERVAL 1 find sessions but none to remove
  task automatic deletes_beside_steps();
    key_t kept [$];
    key_t zone5 = random_key();

    cfg_write(CFG_TIMEOUT, DEFAULT_TIMEOUT);
    cfg_write(CFG_MASK_LO, 0);
    cfg_write(CFG_MASK_HI, 48'hFF << 40);
    repeat (4000) begin
      key_t key = random_key();
      key[111:104] = kept.size() < 3000 ? 8'd1 : 8'd5;
      if (key[111:104] == 8'd1)
        kept.push_back(key);
      insert(key, $urandom_range(3) == 0);
    end
    settle();

    // Steps at the shortest interval
    cfg_write(CFG_SCAN_INTERVAL, 1);
    wait_idle();
    delete_pace("aging steps at SCAN_INTERVAL 1", "scan_delete_fewest", kept);
    cfg_write(CFG_SCAN_INTERVAL, AGING_INTERVAL);
    settle();

    // Sweep at the reset interval
    zone5[111:104] = 8'd5;
    cfg_write(CFG_SWEEP_INTERVAL, DEFAULT_SWEEP_INTERVAL);
    wait_idle();
    bulk_delete(zone5);
    delete_pace($sformatf("a sweep at SWEEP_INTERVAL %0d", DEFAULT_SWEEP_INTERVAL), "sweep_delete_fewest", kept);
    wait_sweep();
    settle();
    verify_all();
    check_state();
  endtask

  function automatic bit rows_full(key_t key);
    for (int w = 0; w < WAYS; w++)
      for (int b = 0; b < BANKS; b++)
        if (!sb.slot_map.exists(slot_of(w, sb.row_of(key, w), b)))
          return 0;
    return 1;
  endfunction

  function automatic int cluster_count();
    int count = 0;
    foreach (sb.table_[k])
      if (in_cluster(k, 0, 4))
        count++;
    return count;
  endfunction

  // Keys of inserts not answered yet, queued or in flight
  function automatic void pending_inserts(ref key_t keys [$]);
    foreach (sb.outstanding[t])
      if (sb.outstanding[t].opcode == OP_INSERT)
        keys.push_back(sb.outstanding[t].key);
    foreach (queue[i])
      if (queue[i].opcode == OP_INSERT)
        keys.push_back(queue[i].key);
    if (offering && offered.opcode == OP_INSERT)
      keys.push_back(offered.key);
  endfunction

  // A session only ever lies in its own rows. So if every stored session sharing a row with
  // the key is one the running sweep removes, and no pending insert shares one, every victim
  // that a walk for the key can meet matches the sweep.
  function automatic bit only_matching_victims(key_t key, ref key_t pending [$]);
    foreach (sb.table_[k])
      if (!sb.table_[k].doomed && !rows_apart(k, key))
        return 0;
    foreach (pending[i])
      if (!rows_apart(pending[i], key))
        return 0;
    return 1;
  endfunction

  // Zone 1 key in rows 2 and 3 of the cluster, bit w of the code choosing row 3 in way w
  function automatic key_t upper_rows_key(int code);
    return key_at(2 + code[0], 2 + code[1], 2 + code[2], 2 + code[3], 8'd1);
  endfunction

  // Code of two keys on complementary rows 2 and 3 that both have only matching victims,
  // or -1. Rows full when last seen (bit 2w + r of full_rows for row 2 + r of way w) come
  // first, so that the inserts must walk.
  function automatic int upper_rows_pair(bit [2*WAYS-1:0] full_rows, ref key_t pending [$]);
    int best = -1;
    int best_full = -1;
    for (int code = 0; code < (1 << WAYS); code++) begin
      int filled = 0;
      for (int side = 0; side < 2; side++) begin
        bit all_full = 1;
        for (int w = 0; w < WAYS; w++)
          if (!full_rows[2 * w + (code[w] ^ side)])
            all_full = 0;
        filled += all_full;
      end
      if (only_matching_victims(upper_rows_key(code), pending)
          && only_matching_victims(upper_rows_key(code ^ ((1 << WAYS) - 1)), pending)
          && (filled > best_full || (filled == best_full && $urandom_range(1)))) begin
        best = code;
        best_full = filled;
      end
    end
    return best;
  endfunction

  // With a limit, a sweep still running after that many cycles is an error
  task automatic wait_sweep(longint limit = 0);
    bit [63:0] status;
    longint start = cycle;
    do begin
      cycles(100);
      cfg_value(CFG_STATUS, status);
      if (limit > 0 && status[1] && cycle - start > limit) begin
        sb.fail($sformatf("sweep accepted at cycle %0d still running %0d cycles later", sb.bulk_accepted, cycle - start));
        return;
      end
    end while (status[1]);
  endtask

  task automatic test_bulk();
    key_t zone5;
    key_t late;
    key_t survivors [$];
    key_t others [$];
    longint start;
    int hold_inserts = 0;
    int hold_clear = 0;
    int hold_answered = 0;
    int hold_full = 0;
    int hold_full_all = 0;
    int hold_late_full = 0;

    // Aging scans are stopped, so the scanner only moves during sweeps and every sweep
    // starts where the first one did
    cfg_write(CFG_SCAN_INTERVAL, 0);
    cluster_secrets();
    cfg_write(CFG_SWEEP_INTERVAL, 3);
    cfg_write(CFG_MASK_HI, 48'hFF << 40);
    repeat (160) begin
      key_t key = random_key();
      key[111:104] = 8'd5 + 8'($urandom_range(1));
      insert(key, $urandom_range(2) == 0);
    end
    repeat (WAYS * BANKS * 3 / 4) begin
      key_t key = cluster_key(3);
      key[111:104] = 8'd5 + 8'($urandom_range(1));
      insert(key, $urandom_range(2) == 0);
    end
    wait_idle();
    verify_all();
    check_state();

    // First sweep, with displacing inserts and a stalled event consumer
    zone5 = random_key();
    zone5[111:104] = 8'd5;
    evt_mode = 2;
    bulk_delete(zone5);
    bulk_delete(random_key());
    start = cycle;
    while (cycle - start < 2500) begin
      repeat (3) begin
        key_t key = cluster_key(3);
        key[111:104] = 8'd5 + 8'($urandom_range(1));
        insert(key, $urandom_range(1));
      end
      lookup(stored_key());
      lookup(stored_key());
      delete_key(stored_key());
      late = random_key();
      late[111:104] = 8'd5;
      insert(late);
      survivors.push_back(late);
      cfg_read(CFG_STATUS);
      cycles(40);
    end
    evt_mode = 0;
    wait_sweep();
    settle();
    verify_all();
    check_state();

    // Second sweep must also take the zone 5 sessions that arrived during the first
    cfg_write(CFG_SWEEP_INTERVAL, 1);
    bulk_delete(zone5);
    repeat (10) begin
      late = random_key();
      late[111:104] = 8'd5;
      insert(late);
      cycles(50);
    end
    wait_sweep();
    settle();
    foreach (survivors[i])
      lookup(survivors[i]);
    verify_all();
    check_state();

    // Random masks over the whole key, with half the sessions made to match
    repeat (2) begin
      key_t mask = random_key();
      key_t value = random_key();
      cfg_write(CFG_MASK_LO, mask[63:0]);
      cfg_write(CFG_MASK_HI, 64'(mask[111:64]));
      repeat (60) begin
        key_t key = random_key();
        if ($urandom_range(1))
          key = (key & ~mask) | (value & mask);
        insert(key, $urandom_range(1));
      end
      wait_idle();
      bulk_delete(value);
      wait_sweep();
      settle();
      verify_all();
    end

    // Masks over the upper 80 and the lower 32 key bits, with matching sessions in every
    // bank of every way: rows 0 to 7 densely filled, then the four rows of one value
    for (int round = 0; round < 2; round++) begin
      key_t mask = round == 0 ? {80'hFFFF_FFFF_FFFF_FFFF_FFFF, 32'h0} : {80'h0, 32'hFFFF_FFFF};
      key_t value = cluster_key(8);
      cfg_write(CFG_SWEEP_INTERVAL, 1);
      cfg_write(CFG_MASK_LO, mask[63:0]);
      cfg_write(CFG_MASK_HI, 64'(mask[111:64]));
      repeat (round == 0 ? 5 * WAYS * BANKS : 2 * WAYS * BANKS) begin
        key_t key = cluster_key(8);
        if ($urandom_range(1))
          key = (key & ~mask) | (value & mask);
        insert(key, $urandom_range(3) == 0);
      end
      wait_idle();
      verify_all();
      bulk_delete(value);
      wait_sweep();
      settle();
      verify_all();
    end
    cfg_write(CFG_MASK_LO, 0);

    // A zero mask matches every session
    cfg_write(CFG_MASK_HI, 0);
    bulk_delete(random_key());
    wait_sweep();
    settle();
    if (sb.table_.size() != 0)
      sb.fail($sformatf("%0d sessions left after a bulk delete with a zero mask", sb.table_.size()));
    check_state();

    // Bulk deletes accepted a few cycles after an insert that must walk, with refreshes
    // queued ahead of the walk's commands
    cfg_write(CFG_CONTROL, 0);
    cfg_write(CFG_EPOCH, 16);
    cfg_write(CFG_MASK_HI, 48'hFF << 40);
    repeat (48) begin
      others.push_back(key_at($urandom_range(4, ROWS - 1), $urandom_range(4, ROWS - 1), $urandom_range(4, ROWS - 1),
                              $urandom_range(4, ROWS - 1), 8'd1));
      insert(others[$]);
    end
    for (int offset = 0; offset < 12; offset++) begin
      key_t walker;
      bit [2*WAYS-1:0] full_rows;
      int tries = 0;

      // Rows 0 to 3 nearly full, refilled in zone 5 after each sweep to keep victims to match.
      // The sweeps leave the other sessions there, which would soon fill the rows, so we
      // delete them first.
      foreach (sb.table_[k])
        if (in_cluster(k, 0, 4) && k[111:104] != 8'd5)
          delete_key(k);
      wait_idle();
      while (cluster_count() < 4 * WAYS * BANKS - 4 && tries < 8 * WAYS * BANKS) begin
        key_t key = cluster_key(4);
        key[111:104] = offset > 0 || $urandom_range(2) == 0 ? 8'd5 : 8'd1;
        insert(key);
        wait_idle();
        tries++;
      end
      verify_all();
      for (int w = 0; w < WAYS; w++)
        for (int r = 0; r < 2; r++)
          full_rows[2 * w + r] = slots_used(w, 2 + r) == BANKS;

      // The walker and the sessions after the bulk delete keep to rows 0 and 1, so that no
      // survivor of the sweep can lie in rows 2 and 3
      tries = 0;
      do begin
        walker = cluster_key(2);
        tries++;
      end while (!rows_full(walker) && tries < 100);
      walker[111:104] = 8'd1;
      insert(walker);
      repeat (offset)
        lookup(stored_key());
      bulk_delete(zone5);
      repeat (24)
        lookup(stored_key());

      // Matching sessions inserted after the bulk delete must stay, even when a walk reads them
      repeat (4) begin
        key_t key = cluster_key(2);
        key[111:104] = 8'd5;
        insert(key);
      end
      repeat (4) begin
        key_t key = cluster_key(2);
        key[111:104] = 8'd1;
        insert(key);
      end

      // Only the cluster rows hold matching sessions, so events are held from the sweep's
      // first removal there. The sweep then stops within a step or two, and deletes take the
      // last shared event places. Walks from rows 2 and 3 meet matching victims, which they
      // must remove with BULK events, since a victim moved to a swept row would survive the
      // sweep. The walk has one event place of its own, so an insert that needs a walk may
      // wait for the release, and while events are held we wait fixed times, not for answers.
      // An insert whose walk can meet only matching victims must never answer FULL.
      if (offset % 2 == 1) begin
        request_t held [$];
        bit       clear [$];
        bit       answered [$];
        key_t     pending [$];
        answer_t  answer;
        int       pair;
        int       events_before = sb.count_event;
        int       full_before;
        int       clear_count = 0;
        int       answered_held = 0;
        int       full_held = 0;
        int       clear_full = 0;
        int       clear_late = 0;
        longint   wait_start = cycle;
        while (sb.count_event == events_before && cycle - wait_start < 8000)
          @(negedge clk);
        evt_mode = 3;
        full_before = sb.count_full;
        cycles(300);

        // Two walks on complementary rows, so that at most one of them meets the way-row where
        // the sweep stopped, then two on random rows
        pending_inserts(pending);
        pair = upper_rows_pair(full_rows, pending);
        for (int i = 0; i < 4; i++) begin
          key_t key = cluster_key(2, 2);
          key[111:104] = 8'd1;
          if (pair >= 0 && i < 2)
            key = upper_rows_key(i == 0 ? pair : pair ^ ((1 << WAYS) - 1));
          clear.push_back(only_matching_victims(key, pending));
          clear_count += clear[i];
          held.push_back(kept_insert(key, 1'b0));
          queue.push_back(held[$]);
          pending.push_back(key);
        end
        repeat (8) begin
          if (others.size() > 0) begin
            delete_key(others[0]);
            void'(others.pop_front());
          end
        end
        cycles(500);

        // Answers while events are held
        foreach (held[i]) begin
          answered.push_back(take_answer(held[i].tag, answer));
          if (answered[i]) begin
            answered_held++;
            if (answer.status == ST_FULL) begin
              full_held++;
              if (clear[i])
                clear_full++;
            end
          end
        end
        $display("walks while events are held at offset %0d: %0d of %0d inserts from rows 2 and 3 answered, %0d FULL (%0d of the %0d with only matching victims), %0d FULL answers in all",
                 offset, answered_held, held.size(), full_held, clear_full, clear_count, sb.count_full - full_before);
        if (clear_full > 0)
          sb.fail($sformatf("offset %0d: %0d of %0d inserts whose walks can meet only matching victims answered FULL while events were held",
                            offset, clear_full, clear_count));
        hold_inserts += held.size();
        hold_clear += clear_count;
        hold_answered += answered_held;
        hold_full += full_held;
        hold_full_all += sb.count_full - full_before;

        // Answers after the release
        evt_mode = 0;
        wait_idle();
        foreach (held[i])
          if (!answered[i] && take_answer(held[i].tag, answer)) begin
            if (answer.status == ST_FULL)
              hold_late_full++;
            if (clear[i] && answer.status != ST_OK)
              clear_late++;
          end
        if (clear_late > 0)
          sb.fail($sformatf("offset %0d: %0d of %0d inserts whose walks can meet only matching victims answered other than OK after the release",
                            offset, clear_late, clear_count));
      end
      wait_sweep();
      settle();
    end
    $display("# walks while events are held: %0d inserts from rows 2 and 3, %0d with only matching victims; %0d answered while held, %0d of them FULL (%0d FULL answers in all); %0d FULL after the release",
             hold_inserts, hold_clear, hold_answered, hold_full, hold_full_all, hold_late_full);
    verify_all();
    check_state();

    // Dense rows of old-generation sessions keep every scan step busy rewriting survivors,
    // so the step queue fills while a quarter of the sessions are removed
    foreach (sb.table_[k])
      delete_key(k);
    settle();
    cfg_write(CFG_SWEEP_INTERVAL, 1);
    repeat (13 * WAYS * BANKS) begin
      key_t key = cluster_key(16);
      key[111:104] = $urandom_range(3) == 0 ? 8'd5 : 8'd6;
      insert(key, $urandom_range(3) == 0);
    end
    wait_idle();

    // Writes elsewhere queue their own completion commands between the steps' reads, so
    // that later steps return while the oldest one is still at work
    bulk_delete(zone5);
    repeat (300) begin
      key_t key = random_key();
      key[111:104] = 8'd7;
      insert(key, $urandom_range(3) == 0);
      delete_key(stored_key());
      lookup(stored_key());
      if ($urandom_range(3) == 0)
        cycles($urandom_range(4));
    end
    wait_sweep();
    settle();
    verify_all();
    check_state();
    walk_behind_sweep(zone5);

    // A step that removes nothing gives its event places back at once, so a sweep over
    // rows that match nothing is paced by SWEEP_INTERVAL alone
    cfg_write(CFG_SWEEP_INTERVAL, 24);
    begin
      key_t value = random_key();
      value[111:104] = 8'hEE;
      bulk_delete(value);
    end
    wait_sweep();
    settle();
    verify_all();
    check_state();
    walks_behind_refreshes();
    walks_into_swept_rows();
    sweep_beside_deletes();
    walks_meet_sweep_victims();
  endtask

  // Next session of the pool, last looked up long enough ago to need a refresh
  function automatic key_t next_stale(ref key_t pool [$], ref int index);
    index = (index + 1) % pool.size();
    return pool[index];
  endfunction

  // Fresh engine for the sweep and walk tests, with 200 sessions to look up
  task automatic sweep_walk_setup(ref key_t pool [$]);
    restart_engine();
    cfg_write(CFG_SCAN_INTERVAL, 0);
    cluster_secrets();
    cfg_write(CFG_CONTROL, 0);
    cfg_write(CFG_EPOCH, 16);
    cfg_write(CFG_SWEEP_INTERVAL, 16);
    cfg_write(CFG_MASK_LO, 0);
    cfg_write(CFG_MASK_HI, 48'hFF << 40);
    repeat (200) begin
      pool.push_back(cluster_key(40, 100));
      insert(pool[$]);
    end
  endtask

  // Walks into rows of sessions that match a running sweep, with the refreshes of eight
  // lookups queued ahead of each walk's commands. Each round leaves a different gap between
  // the walking insert and its lookups, so that the refreshes meet the walk's SCAN and READ
  // of a victim at every offset. Every event place must be free again at the end.
  //
  // The sweep is kept behind the walks here. Right after reset the scanner stands at row 0,
  // so at this interval it reaches rows 200 to 207 only after the walks are done.
  task automatic walks_behind_refreshes();
    key_t pool [$];
    key_t zone5 = random_key();
    key_t held [$];
    int index = 0;
    longint start;

    sweep_walk_setup(pool);

    // Rows 200 to 207 nearly full of matching sessions
    repeat (8 * WAYS * BANKS - 8) begin
      key_t key = cluster_key(8, 200);
      key[111:104] = 8'd5;
      insert(key);
    end
    wait_idle();
    verify_all();
    zone5[111:104] = 8'd5;
    bulk_delete(zone5);

    // Walks
    for (int round = 0; round < 120; round++) begin
      key_t walker;
      int tries = 0;
      do begin
        walker = cluster_key(8, 200);
        tries++;
      end while (!rows_full(walker) && tries < 50);
      walker[111:104] = 8'd1;
      insert(walker);
      while (queue.size() > 0 || offering)
        @(negedge clk);
      cycles(round % 12);
      repeat (8)
        lookup(next_stale(pool, index));
      wait_idle();
      cycles(16);
    end
    wait_sweep(3 * SWEEP_STEPS * 16);
    settle();
    verify_all();
    check_state();

    // One delete per event place, with every event held
    evt_mode = 3;
    foreach (sb.table_[k])
      if (held.size() < EVENT_PLACES)
        held.push_back(k);
    foreach (held[i])
      delete_key(held[i]);
    start = cycle;
    while ((queue.size() > 0 || offering || sb.outstanding.size() > 0) && cycle - start < 400)
      @(negedge clk);
    if (sb.outstanding.size() > 0)
      sb.fail($sformatf("%0d of %0d deletes unanswered with every event held, though the event FIFO has %0d places",
                        sb.outstanding.size(), held.size(), EVENT_PLACES));
    evt_mode = 0;
    settle();
    check_state();
  endtask

  // Walks while the sweep runs through their rows, with refreshes queued ahead of each
  // walk's commands. A victim's SCAN can then come back before its READ is granted, and
  // the victim must still leave with a BULK event rather than move into a swept row.
  task automatic walks_into_swept_rows();
    key_t pool [$];
    key_t zone5 = random_key();
    int index = 0;

    sweep_walk_setup(pool);

    // Rows 200 to 239 full of matching sessions
    wait_idle();
    for (int t = 200; t < 240; t++) begin
      int tries = 0;
      bit full = 0;
      while (!full && tries < 400) begin
        int way = emptiest_way();
        full = 1;
        for (int w = 0; w < WAYS; w++)
          if (slots_used(w, t) < BANKS)
            full = 0;
        if (full) break;
        if (slots_used(way, t) < BANKS)
          insert(key_in_way(way, t, $urandom_range(0, 15), 8'd5));
        else
          insert(key_at($urandom_range(0, 15), $urandom_range(0, 15), $urandom_range(0, 15), $urandom_range(0, 15), 8'd2));
        wait_idle();
        tries++;
      end
    end
    verify_all();
    zone5[111:104] = 8'd5;
    bulk_delete(zone5);
    cycles(1500);

    // Walks
    for (int round = 0; round < 120; round++) begin
      int t = 200 + round % 40;
      insert(key_at(t, t, t, t, 8'd1));
      while (queue.size() > 0 || offering)
        @(negedge clk);
      cycles(round % 12);
      repeat (8)
        lookup(next_stale(pool, index));
      wait_idle();
      cycles(16);
    end
    wait_sweep();
    settle();
    verify_all();
    check_state();
  endtask

  // The deletes keep off the rows near the sweep, and STATUS reads in the stream see it end
  task automatic sweep_beside_deletes();
    key_t pool [$];
    key_t zone5 = random_key();
    longint limit = longint'(SWEEP_INTERVAL) * SWEEP_STEPS + PASS_ALLOWANCE;
    longint start;
    longint length;
    string outcome = "seen done";
    int deleted_start;
    int bulk_start;
    int pair = 0;

    restart_engine();
    cfg_write(CFG_SCAN_INTERVAL, 0);
    cfg_write(CFG_SWEEP_INTERVAL, SWEEP_INTERVAL);
    cfg_write(CFG_MASK_LO, 0);
    cfg_write(CFG_MASK_HI, 48'hFF << 40);
    repeat (SWEEP_STEPS) begin
      key_t key = random_key();
      key[111:104] = $urandom_range(3) == 0 ? 8'd5 : 8'd1;
      if (key[111:104] == 8'd1)
        pool.push_back(key);
      insert(key, $urandom_range(3) == 0);
    end
    settle();

    // Sweep of zone 5 beside the stream
    zone5[111:104] = 8'd5;
    deleted_start = sb.count_delete;
    bulk_start = sb.reason_count[EVT_BULK];
    bulk_delete(zone5);
    start = cycle;
    while (cycle - start < 2 * limit && (sb.bulk_accepted < start || sb.sweep_may_run)) begin
      while (queue.size() < 2) begin
        offer_pair(pool, start, SWEEP_INTERVAL, 1'b1, pair);
        pair++;
      end
      @(negedge clk);
    end
    wait_idle();

    length = sb.sweep_done_seen - sb.bulk_accepted;
    if (sb.sweep_may_run) begin
      outcome = "still running";
      length = cycle - sb.bulk_accepted;
    end
    $display("# sweep beside deletes: %0d deletes answered OK and %0d BULK events, sweep %s %0d cycles after the BULK_DELETE (limit %0d)",
             sb.count_delete - deleted_start, sb.reason_count[EVT_BULK] - bulk_start, outcome, length, limit);
    $display("FIGURE sweep_delete_cycles %0d", length);
    if (sb.sweep_may_run || length > limit)
      sb.fail($sformatf("sweep beside deletes: SWEEP_INTERVAL %0d sweep %s %0d cycles after its BULK_DELETE, above %0d steps and %0d cycles of allowance",
                        SWEEP_INTERVAL, outcome, length, SWEEP_STEPS, PASS_ALLOWANCE));
    wait_sweep();
    settle();
    verify_all();
    check_state();
  endtask

  // Walks whose victims all match a running sweep, while events are held and the only free
  // slots lie in rows that the sweep has passed. Row 100 is full of fillers but for one slot
  // per way, and rows 101 of ways 0 to 2 of matching stoppers, whose removal takes the shared
  // event places while events are held. Row 150 is full of matching sessions whose other rows
  // are 100. Each walk must remove its victim with a BULK event and use the slot, so every
  // insert answers OK. The walk has one event place of its own, so the walks after the first
  // may wait for the release, and while events are held we wait a fixed time, not for answers.
  task automatic walk_behind_sweep(key_t zone5);
    key_t     fillers [$];
    request_t walkers [$];
    bit       answered [$];
    bit       freed [WAYS];
    answer_t  answer;
    int       matching = 0;
    int       bulk_start;
    int       bulk_seen;
    int       ok_held = 0;
    int       full_held = 0;
    int       ok = 0;
    int       full = 0;

    foreach (sb.table_[k])
      delete_key(k);
    settle();
    cfg_write(CFG_MASK_LO, 0);
    cfg_write(CFG_MASK_HI, 48'hFF << 40);
    repeat (WAYS * BANKS) begin
      fillers.push_back(key_at(100, 100, 100, 100, 8'd1));
      insert(fillers[$]);
    end
    for (int w = 0; w < WAYS; w++)
      repeat (BANKS)
        insert(key_in_way(w, 150, 100, 8'd5));
    for (int w = 0; w < 3; w++)
      repeat (BANKS)
        insert(key_in_way(w, 101, 100, 8'd5));
    wait_idle();
    verify_all();
    foreach (fillers[i])
      if (sb.table_.exists(fillers[i]) && sb.table_[fillers[i]].known) begin
        int way = sb.table_[fillers[i]].slot / SLOTS_PER_WAY;
        if (!freed[way]) begin
          delete_key(fillers[i]);
          freed[way] = 1;
        end
      end
    settle();
    check_state();
    foreach (sb.table_[k])
      if (k[111:104] == 8'd5)
        matching++;

    // Lookups of stale fillers queue refreshes, which go ahead of the walk's commands, so
    // that the walk's READ of a victim comes some cycles after its SCAN. At 10 cycles a step
    // the sweep takes about 4,050 cycles from row 0 to the stoppers, where it stops.
    evt_mode = 3;
    bulk_start = sb.reason_count[EVT_BULK];
    bulk_delete(zone5);
    cycles(4500);
    repeat (6) begin
      walkers.push_back(kept_insert(key_at(150, 150, 150, 150, 8'd1), 1'b0));
      queue.push_back(walkers[$]);
      repeat (40) begin
        lookup(fillers[$urandom_range(fillers.size() - 1)]);
        cycles($urandom_range(2));
      end
    end
    cycles(400);

    // Answers while events are held
    foreach (walkers[i]) begin
      answered.push_back(take_answer(walkers[i].tag, answer));
      if (answered[i] && answer.status == ST_OK)
        ok_held++;
      if (answered[i] && answer.status == ST_FULL)
        full_held++;
    end
    if (full_held > 0)
      sb.fail($sformatf("walks behind a sweep: %0d of %0d inserts into rows 150 answered FULL while events were held, though every victim matches",
                        full_held, walkers.size()));

    // Answers after the release
    evt_mode = 0;
    wait_idle();
    ok = ok_held;
    full = full_held;
    foreach (walkers[i])
      if (!answered[i] && take_answer(walkers[i].tag, answer)) begin
        if (answer.status == ST_OK)
          ok++;
        else if (answer.status == ST_FULL)
          full++;
      end
    $display("# walks behind a sweep: %0d of %0d inserts into rows 150 answered OK, %0d FULL; %0d OK and %0d FULL while events were held",
             ok, walkers.size(), full, ok_held, full_held);
    if (ok != walkers.size())
      sb.fail($sformatf("walks behind a sweep: %0d of %0d inserts into rows 150 answered OK and %0d FULL, expected every one OK",
                        ok, walkers.size(), full));

    // Every matching session leaves by one BULK event, from the sweep or from a walk
    wait_sweep();
    settle();
    bulk_seen = sb.reason_count[EVT_BULK] - bulk_start;
    if (bulk_seen != matching)
      sb.fail($sformatf("walks behind a sweep: %0d BULK events, expected %0d for the matching sessions", bulk_seen, matching));
    verify_all();
    check_state();
  endtask

  localparam int HASH_WORD_BITS = ROW_BITS * WAYS;
  localparam int WALK_ROUNDS = 6;
  localparam int WALK_SESSIONS = 3000;
  localparam int WALK_INSERTS = 4;
  localparam int WALK_SPACING = 100;
  localparam int WALK_STEP_CYCLES = 10;
  localparam longint WALK_ROUND_CYCLES = 60000;

  // The sweep starts near way 0 row 0 and its steps are at least WALK_STEP_CYCLES apart, so
  // rows from here up are still full while a stream shorter than the time to reach them runs
  localparam int WALK_FIRST_ROW = 128;

  function automatic bit [HASH_WORD_BITS-1:0] hash_word(key_t key);
    bit [HASH_WORD_BITS-1:0] word;
    for (int w = 0; w < WAYS; w++)
      word[ROW_BITS * w +: ROW_BITS] = sb.row_of(key, w);
    return word;
  endfunction

  // Random key with the given row in every way and the given key bit 111. The rows are
  // linear in the key, so we reduce the rows of the single-bit keys below bit 111 to a basis
  // and add to a random key the basis keys that turn its rows into the wanted ones.
  function automatic key_t key_with_rows(int rows [WAYS], bit top);
    bit [HASH_WORD_BITS-1:0] pivot [HASH_WORD_BITS];
    key_t                    source [HASH_WORD_BITS];
    bit                      have [HASH_WORD_BITS];
    bit [HASH_WORD_BITS-1:0] wanted;
    bit [HASH_WORD_BITS-1:0] wrong;
    key_t                    key = random_key();

    foreach (have[p])
      have[p] = 1'b0;
    for (int w = 0; w < WAYS; w++)
      wanted[ROW_BITS * w +: ROW_BITS] = ROW_BITS'(rows[w]);

    // Basis
    for (int j = 0; j < KEY_BITS - 1; j++) begin
      key_t sum = key_t'(1) << j;
      bit [HASH_WORD_BITS-1:0] word = hash_word(sum);
      for (int p = HASH_WORD_BITS - 1; p >= 0 && word != 0; p--)
        if (word[p]) begin
          if (have[p]) begin
            word ^= pivot[p];
            sum ^= source[p];
          end else begin
            have[p] = 1'b1;
            pivot[p] = word;
            source[p] = sum;
            word = '0;
          end
        end
    end

    // Rows fixed
    key[KEY_BITS - 1] = top;
    wrong = hash_word(key) ^ wanted;
    for (int p = HASH_WORD_BITS - 1; p >= 0; p--)
      if (wrong[p] && have[p]) begin
        wrong ^= pivot[p];
        key ^= source[p];
      end
    if (wrong != 0)
      sb.fail($sformatf("no key has rows %0d %0d %0d %0d under the secrets", rows[0], rows[1], rows[2], rows[3]));
    return key;
  endfunction

  function automatic request_t kept_insert(key_t key, bit nat);
    request_t req = make_request(OP_INSERT, key, insert_operand({$urandom, $urandom}, 8'($urandom), nat));
    req.keep = 1'b1;
    return req;
  endfunction

  function automatic bit take_answer(bit [15:0] tag, output answer_t answer);
    if (!sb.answers.exists(tag))
      return 0;
    answer = sb.answers[tag];
    sb.answers.delete(tag);
    return 1;
  endfunction

  function automatic bit clear_of_rows(key_t key, int rows [WAYS]);
    for (int w = 0; w < WAYS; w++)
      if (sb.row_of(key, w) == rows[w])
        return 0;
    return 1;
  endfunction

  // One round: rows r of the four ways full of sessions that the sweep matches, and inserts
  // into them that do not match, in a stream right behind the BULK_DELETE. At most
  // WALK_INSERTS - 1 of the 24 sessions there do not match and a walk's victims are distinct,
  // so every walk meets a victim to remove. With deletes, every second request deletes a
  // session clear of rows r.
  task automatic sweep_walk_round(int interval, bit with_deletes, output int ok, output int full, output int other);
    int        rows [WAYS];
    key_t      far [$];
    request_t  fills [$];
    request_t  walkers [$];
    request_t  deletes [$];
    request_t  bulk;
    key_t      value = random_key();
    answer_t   answer;
    int        matching = 0;
    int        deleted_matching = 0;
    int        bulk_start;
    int        bulk_seen;
    longint    stream_start;
    string     latencies = "";

    ok = 0;
    full = 0;
    other = 0;

    // Table topped up and every location relearnt
    repeat (WALK_SESSIONS - sb.table_.size())
      insert(random_key(), $urandom_range(3) == 0);
    verify_all();
    check_state();

    // Rows r emptied and refilled
    foreach (rows[w])
      rows[w] = $urandom_range(WALK_FIRST_ROW, ROWS - 1);
    for (int w = 0; w < WAYS; w++)
      for (int b = 0; b < BANKS; b++)
        if (sb.at_slot(slot_of(w, rows[w], b)) != null)
          delete_key(sb.at_slot(slot_of(w, rows[w], b)).key);
    wait_idle();
    repeat (WAYS * BANKS) begin
      fills.push_back(kept_insert(key_with_rows(rows, 1'b1), $urandom_range(3) == 0));
      queue.push_back(fills[$]);
    end
    wait_idle();
    foreach (fills[i]) begin
      bit answered = take_answer(fills[i].tag, answer);
      if (!answered || answer.status != ST_OK)
        sb.fail($sformatf("rows %0d %0d %0d %0d not filled: insert %0d of %0d into them answered %s", rows[0], rows[1], rows[2],
                          rows[3], i, fills.size(), answered ? status_name(answer.status) : "nothing"));
    end

    foreach (sb.table_[k]) begin
      if (k[KEY_BITS - 1])
        matching++;
      if (clear_of_rows(k, rows))
        far.push_back(k);
    end

    // Sweep and stream
    cfg_write(CFG_SWEEP_INTERVAL, 64'(interval));
    wait_idle();
    value[KEY_BITS - 1] = 1'b1;
    bulk = kept_request(OP_BULK_DELETE, value);
    bulk_start = sb.reason_count[EVT_BULK];
    queue.push_back(bulk);
    for (int i = 1; i <= WALK_INSERTS * WALK_SPACING; i++) begin
      if (i % WALK_SPACING == 0) begin
        walkers.push_back(kept_insert(key_with_rows(rows, 1'b0), 1'b0));
        queue.push_back(walkers[$]);
      end else if (with_deletes && i % 2 == 0 && far.size() > 0) begin
        int index = $urandom_range(far.size() - 1);
        deletes.push_back(kept_request(OP_DELETE, far[index]));
        queue.push_back(deletes[$]);
        far[index] = far[far.size() - 1];
        void'(far.pop_back());
      end else
        lookup(random_key());
    end
    stream_start = cycle;
    wait_idle();
    if (cycle - stream_start >= longint'(WAYS * WALK_FIRST_ROW * WALK_STEP_CYCLES))
      sb.fail($sformatf("stream beside the sweep took %0d cycles, time enough for the sweep to reach rows %0d %0d %0d %0d",
                        cycle - stream_start, rows[0], rows[1], rows[2], rows[3]));

    // Answers
    if (!take_answer(bulk.tag, answer))
      sb.fail($sformatf("BULK_DELETE %h has no answer", value));
    else if (answer.status != ST_OK)
      sb.fail($sformatf("BULK_DELETE %h answered %s, expected OK", value, status_name(answer.status)));
    foreach (walkers[i]) begin
      if (!take_answer(walkers[i].tag, answer)) begin
        other++;
        continue;
      end
      latencies = {latencies, $sformatf(" %s/%0d", status_name(answer.status), answer.latency)};
      if (answer.status == ST_OK)
        ok++;
      else if (answer.status == ST_FULL)
        full++;
      else
        other++;
    end
    foreach (deletes[i])
      if (take_answer(deletes[i].tag, answer))
        if (answer.status == ST_OK && deletes[i].key[KEY_BITS - 1])
          deleted_matching++;
    $display("sweep walks at SWEEP_INTERVAL %0d, %0d deletes: rows %0d %0d %0d %0d, inserts (answer/latency)%s, stream answered in %0d cycles",
             interval, deletes.size(), rows[0], rows[1], rows[2], rows[3], latencies, cycle - stream_start);
    foreach (walkers[i])
      lookup(walkers[i].key);

    // Every matching session present at acceptance leaves by one BULK event or its delete
    wait_sweep(3 * SWEEP_STEPS * SWEEP_INTERVAL);
    settle();
    bulk_seen = sb.reason_count[EVT_BULK] - bulk_start;
    if (bulk_seen != matching - deleted_matching)
      sb.fail($sformatf("sweep at SWEEP_INTERVAL %0d: %0d BULK events, expected %0d (%0d matching sessions, %0d of them deleted)",
                        interval, bulk_seen, matching - deleted_matching, matching, deleted_matching));
  endtask

  // Walks meeting victims of a running sweep, six rounds at SWEEP_INTERVAL 16 and six at 4,
  // every second round with deletes in the stream. A victim that the sweep must remove is
  // removed by the walk with a BULK event and its slot used, so every insert answers OK.
  task automatic walks_meet_sweep_victims();
    int intervals [2] = '{SWEEP_INTERVAL, int'(DEFAULT_SWEEP_INTERVAL)};
    int ok = 0;
    int full = 0;
    int other = 0;

    // A dozen sweeps run here, so the watchdog gets their time on top
    run_limit += 2 * WALK_ROUNDS * WALK_ROUND_CYCLES;
    restart_engine();
    cfg_write(CFG_SCAN_INTERVAL, 0);
    cfg_write(CFG_MASK_LO, 0);
    cfg_write(CFG_MASK_HI, 48'h8000_0000_0000);
    foreach (intervals[g]) begin
      int group_ok = 0;
      int group_full = 0;
      int group_other = 0;
      int full_with_deletes = 0;
      for (int round = 0; round < WALK_ROUNDS; round++) begin
        int round_ok;
        int round_full;
        int round_other;
        sweep_walk_round(intervals[g], round % 2 == 1, round_ok, round_full, round_other);
        group_ok += round_ok;
        group_full += round_full;
        group_other += round_other;
        if (round % 2 == 1)
          full_with_deletes += round_full;
      end
      $display("# walks meeting sweep victims at SWEEP_INTERVAL %0d: %0d of %0d inserts answered OK, %0d FULL (%0d of them beside deletes), %0d other",
               intervals[g], group_ok, WALK_ROUNDS * WALK_INSERTS, group_full, full_with_deletes, group_other);
      ok += group_ok;
      full += group_full;
      other += group_other;
    end
    $display("FIGURE sweep_walk_ok %0d", ok);
    $display("FIGURE sweep_walk_full %0d", full);
    if (ok != 2 * WALK_ROUNDS * WALK_INSERTS)
      sb.fail($sformatf("walks meeting sweep victims: %0d of %0d inserts answered FULL and %0d otherwise, expected every one OK",
                        full, 2 * WALK_ROUNDS * WALK_INSERTS, other));
    verify_all();
    check_state();
  endtask

  task automatic test_config();
    bit [7:0] plain [] = '{CFG_CONTROL, CFG_EPOCH, CFG_TIMEOUT, CFG_SCAN_INTERVAL, CFG_SWEEP_INTERVAL, CFG_MASK_LO, CFG_MASK_HI};
    key_t a;
    key_t b;

    // Reset values
    for (int addr = 0; addr < 8'h48; addr++)
      if (sb.reg_exists(8'(addr)))
        cfg_read(8'(addr));
    cfg_expect(CFG_ID, {32'b0, 8'(BANKS), 24'h01_5354});
    cfg_expect(CFG_EPOCH, 64'h10_0000);
    cfg_expect(CFG_NAT_RANGE, 64'h3FFF_0000);
    cfg_expect(CFG_NAT_FREE, 16384);
    wait_idle();

    // Field widths and the EPOCH floor
    foreach (plain[i]) begin
      cfg_write(plain[i], '1);
      cfg_read(plain[i]);
    end
    cfg_write(CFG_EPOCH, 3);
    cfg_read(CFG_EPOCH);
    cfg_write(CFG_EPOCH, DEFAULT_EPOCH);
    cfg_write(CFG_CONTROL, 0);
    cfg_write(CFG_TIMEOUT, DEFAULT_TIMEOUT);
    cfg_write(CFG_SCAN_INTERVAL, 7);
    cfg_write(CFG_SWEEP_INTERVAL, 0);
    cfg_read(CFG_SWEEP_INTERVAL);
    cfg_write(CFG_MASK_LO, {$urandom, $urandom});
    cfg_write(CFG_ID, '1);
    cfg_read(CFG_ID);
    wait_idle();

    // Secret writes back to back with inserts: only those on an empty table are done
    a = random_key();
    b = random_key();
    for (int i = 0; i < 2 * WAYS; i++)
      cfg_write(CFG_SECRET_BASE + 8'(i), {$urandom, $urandom});
    insert(a);
    insert(b, 1'b1);
    cfg_write(CFG_SECRET_BASE + 8'(4), {$urandom, $urandom});
    lookup(a);
    lookup(b);
    delete_key(a);
    delete_key(b);
    cfg_write(CFG_SECRET_BASE + 8'(3), {$urandom, $urandom});
    cfg_write(CFG_SECRET_BASE + 8'(6), {$urandom, $urandom});
    insert(a);
    lookup(a);
    cfg_write(CFG_NAT_BASE, 16'h4000);
    cfg_write(CFG_NAT_RANGE, 64'h0040_0010);
    cfg_write(CFG_SECRET_BASE + 8'(7), {$urandom, $urandom});
    delete_key(a);
    cfg_write(CFG_NAT_RANGE, 64'h0010_0040);
    cfg_write(CFG_NAT_RANGE, 64'h0050_0010);
    cfg_write(CFG_NAT_BASE, 16'h4000);
    cfg_read(CFG_NAT_FREE);
    insert(b, 1'b1);
    lookup(b);
    for (int i = 0; i < 2 * WAYS; i++)
      cfg_read(CFG_SECRET_BASE + 8'(i));
    wait_idle();

    // Many keys under random secrets, one at a time
    repeat (40) begin
      insert(random_key(), $urandom_range(1));
      wait_idle();
    end
    verify_all();
    settle();
    check_state();
  endtask

  task automatic test_nat();
    key_t keys [$];
    key_t spare;

    repeat (30) begin
      keys.push_back(random_key());
      insert(keys[$], 1'b1);
    end
    repeat (5) begin
      keys.push_back(random_key());
      insert(keys[$]);
    end
    wait_idle();
    insert(keys[0], 1'b1);
    insert(keys[31], 1'b1);
    wait_idle();
    check_state();
    foreach (keys[i])
      delete_key(keys[i]);
    settle();
    check_state();

    // Eight ports that wrap past 0xFFFF
    cfg_write(CFG_NAT_BASE, 16'hFFFA);
    cfg_write(CFG_NAT_RANGE, 64'h000A_0003);
    cfg_read(CFG_NAT_FREE);
    keys.delete();
    repeat (8) begin
      keys.push_back(random_key());
      insert(keys[$], 1'b1);
    end
    wait_idle();
    spare = random_key();
    insert(spare, 1'b1);
    lookup(spare);
    insert(spare);
    wait_idle();
    cfg_read(CFG_NAT_FREE);
    cfg_write(CFG_NAT_RANGE, 64'h000A_0000);
    delete_key(keys[3]);
    settle();
    insert(random_key(), 1'b1);
    wait_idle();
    check_state();

    // Churn at the edge of exhaustion
    rsp_mode = 1;
    evt_mode = 1;
    repeat (300) begin
      if ($urandom_range(1) == 0 && sb.port_owner.size() > 0)
        delete_key(stored_key());
      else
        insert(random_key(), 1'b1);
      if ($urandom_range(15) == 0)
        wait_idle();
    end
    settle();
    check_state();
    foreach (sb.table_[k])
      delete_key(k);
    settle();
    check_state();

    // Pools of 64 ports across two bitmap rows: every index must be given out before NO_PORT
    for (int round = 0; round < 2; round++) begin
      int first = $urandom_range(RANGE_PORTS - 64);
      cfg_write(CFG_NAT_RANGE, 64'(first + 63) << 16 | 64'(first));
      cfg_read(CFG_NAT_FREE);
      wait_idle();
      keys.delete();
      repeat (56) begin
        keys.push_back(random_key());
        insert(keys[$], 1'b1);
      end
      wait_idle();
      repeat (10) begin
        keys.push_back(random_key());
        insert(keys[$], 1'b1);
        wait_idle();
      end
      check_state();

      // Each port in turn is the only free one and must be given out again
      if (round == 0) begin
        int count = keys.size();
        for (int i = 0; i < count; i++) begin
          if (!sb.table_.exists(keys[i]))
            continue;
          delete_key(keys[i]);
          settle();
          keys.push_back(random_key());
          insert(keys[$], 1'b1);
          wait_idle();
          if (i % 8 == 0) begin
            insert(random_key(), 1'b1);
            wait_idle();
          end
        end
        check_state();
      end
      foreach (keys[i])
        delete_key(keys[i]);
      settle();
      check_state();
    end
  endtask

  task automatic test_reset();
    key_t key;

    // Random inputs before the first reset
    rst_n = 1'b1;
    random_inputs = 1'b1;
    cycles(20 + $urandom_range(20));
    @(negedge clk);
    rst_n = 1'b0;
    random_inputs = 1'b0;
    req_valid = 1'b0;
    cycles(16);
    release_reset();

    // Reset alone, with a request offered from the first cycle after it
    key = random_key();
    insert(key, 1'b1);
    cfg_write(CFG_TIMEOUT, 77);
    wait_idle();
    @(negedge clk);
    rst_n = 1'b0;
    cycles(15);
    lookup(key);
    cfg_read(CFG_TIMEOUT);
    cycles(1);
    rst_n = 1'b1;
    wait_idle();
    check_state();

    // Reset at every edge of a delete's life, from its acceptance to after its response and event
    for (int offset = 0; offset < 16; offset++) begin
      key = random_key();
      insert(key, 1'b1);
      cfg_write(CFG_SWEEP_INTERVAL, 9);
      wait_idle();
      @(posedge clk);
      delete_key(key);
      if (offset == 0) begin
        @(negedge clk);
        rst_n = 1'b0;
      end else begin
        do
          @(negedge clk);
        while (last_accept_tag != next_tag);
        cycles(offset - 1);
        rst_n = 1'b0;
      end
      cycles(15);
      lookup(key);
      cfg_read(CFG_SWEEP_INTERVAL);
      cycles(1);
      rst_n = 1'b1;
      wait_idle();
      check_state();
    end

    // Reset in mid-traffic with responses and events held back
    repeat (4) begin
      repeat (40) begin
        key = random_key();
        insert(key, $urandom_range(1));
        lookup(key);
        if ($urandom_range(1))
          delete_key(key);
      end
      rsp_mode = 2;
      evt_mode = 2;
      cycles(30 + $urandom_range(60));
      @(negedge clk);
      rst_n = 1'b0;
      cycles(15);
      rsp_mode = 0;
      evt_mode = 0;
      lookup(key);
      cycles(1);
      rst_n = 1'b1;
      wait_idle();
      cycles(50);
      check_state();
    end
  endtask

  // Starts March C- and checks MBIST_STATUS and every MBIST_RESULT once all five engines are done
  task automatic run_mbist(bit [63:0] results [5], bit [63:0] fixed [5]);
    bit [63:0] value;
    bit [63:0] status;
    longint start;

    status = 64'h1F;
    for (int e = 0; e < 5; e++)
      status[8 + e] = results[e][1];
    cfg_write(CFG_MBIST_CONTROL, 1);
    wait_idle();
    start = cycle;
    cycles(1500);
    cfg_value(CFG_MBIST_STATUS, value);
    if (value[4:0] != 0)
      sb.fail($sformatf("MBIST_STATUS %h only 1500 cycles after start", value));
    do begin
      cycles(100);
      cfg_value(CFG_MBIST_STATUS, value);
    end while (value[4:0] != 5'h1F && cycle - start < 4000);
    if (value != status)
      sb.fail($sformatf("MBIST_STATUS %h %0d cycles after start, expected %h", value, cycle - start, status));
    for (int e = 0; e < 5; e++) begin
      cfg_value(CFG_MBIST_RESULT_BASE + 8'(e), value);
      if ((value & fixed[e]) != results[e])
        sb.fail($sformatf("MBIST_RESULT%0d %h, expected %h in the bits %h", e, value, results[e], fixed[e]));
    end
    cfg_expect(CFG_MBIST_CONTROL, 0);
    wait_idle();
  endtask

  task automatic test_mbist();
    bit [63:0] results [5];
    bit [63:0] fixed [5];

    reset_engine(16, 1'b1);
    lookup(random_key());
    insert(random_key(), 1'b1);
    delete_key(random_key());
    bulk_delete(random_key());
    issue(4'd9, random_key(), junk());
    cfg_read(CFG_STATUS);
    cfg_write(CFG_EPOCH, 100);
    cfg_read(CFG_EPOCH);
    cfg_read(8'h0B);
    cfg_expect(CFG_MBIST_STATUS, 0);
    wait_idle();

    foreach (results[e]) begin
      results[e] = 64'h1;
      fixed[e] = '1;
    end
    run_mbist(results, fixed);

    // The table works again after a functional reset
    reset_engine(16, 1'b0);
    repeat (60)
      lookup(random_key());
    repeat (100)
      insert(random_key(), $urandom_range(1));
    wait_idle();
    verify_all();
    check_state();
  endtask

  // The SRAM models plant stuck-at bits named by +sram_fault_way1_key4=ADDR:BIT:VALUE[:READS],
  // +sram_fault_way1_result4=... and +sram_fault_nat=... (engine 4), and coupling faults
  // named by +sram_couple_way1_key4=AGGRESSOR:VICTIM:BIT:VALUE and so on. March C- runs
  // w0; up r0,w1; up r1,w0; down r0,w1; down r1,w0; r0, and the first failure in time is
  // the one reported. A stuck-at-1 fails at the first r0 (element 1), a stuck-at-0 at the
  // first r1 (element 2). A coupling fault fails at its victim, in the first element that
  // writes VALUE to the aggressor before reading the victim: 1 or 2 for a victim above the
  // aggressor, 3 or 4 below it. An intermittent stuck-at shows in READS reads, which is one
  // run at 3 reads for a stuck-at-1 (elements 1, 3 and 5) or 2 for a stuck-at-0.
  typedef struct {
    int engine;
    int macro;
    int addr;
    int value;
    int reads;
    int order;
  } sram_fault_t;

  sram_fault_t sram_faults [$];

  task automatic read_sram_faults();
    for (int e = 0; e <= WAYS; e++)
      for (int macro = 0; macro < (e < WAYS ? 2 * BANKS : 1); macro++)
        for (int coupling = 0; coupling < 2; coupling++) begin
          string name;
          string spec;
          int bit_index;
          int aggressor;
          int element;
          sram_fault_t fault;
          if (e == WAYS)
            name = "nat";
          else if (macro < BANKS)
            name = $sformatf("way%0d_key%0d", e, macro);
          else
            name = $sformatf("way%0d_result%0d", e, macro - BANKS);
          name = {coupling ? "sram_couple_" : "sram_fault_", name, "=%s"};
          if (!$value$plusargs(name, spec))
            continue;
          fault.engine = e;
          fault.macro = macro;
          fault.reads = 0;
          if (coupling) begin
            if ($sscanf(spec, "%d:%d:%d:%d", aggressor, fault.addr, bit_index, fault.value) != 4)
              abort($sformatf("plusarg %s: %s is not AGGRESSOR:VICTIM:BIT:VALUE", name, spec));
            element = (fault.value != 0 ? 1 : 2) + (fault.addr < aggressor ? 2 : 0);
          end else begin
            if ($sscanf(spec, "%d:%d:%d:%d", fault.addr, bit_index, fault.value, fault.reads) != 4
                && $sscanf(spec, "%d:%d:%d", fault.addr, bit_index, fault.value) != 3)
              abort($sformatf("plusarg %s: %s is not ADDR:BIT:VALUE[:READS]", name, spec));
            element = fault.value != 0 ? 1 : 2;
          end
          fault.order = element * ROWS + (element >= 3 ? ROWS - 1 - fault.addr : fault.addr);
          sram_faults.push_back(fault);
        end
  endtask

  // MBIST_RESULT of every engine in run number run (from 1), and the bits that are fixed.
  // A passing engine keeps the reset value of its failing macro and address only in a
  // first run after reset.
  task automatic expected_results(int run, bit fresh, output bit [63:0] results [5], output bit [63:0] fixed [5]);
    int first [5];
    foreach (results[e]) begin
      results[e] = 64'h1;
      fixed[e] = fresh ? '1 : 64'h3;
      first[e] = -1;
    end
    foreach (sram_faults[i]) begin
      sram_fault_t fault = sram_faults[i];
      if (fault.reads != 0 && fault.reads <= (run - 1) * (fault.value != 0 ? 3 : 2))
        continue;
      if (fault.order == first[fault.engine])
        abort($sformatf("two faults of engine %0d fail at the same read, whose report is not specified", fault.engine));
      if (first[fault.engine] < 0 || fault.order < first[fault.engine]) begin
        first[fault.engine] = fault.order;
        results[fault.engine] = 64'(fault.addr) << 16 | 64'(fault.macro) << 8 | 64'h3;
        fixed[fault.engine] = '1;
      end
    end
  endtask

  task automatic test_mbist_fault();
    bit [63:0] results [5];
    bit [63:0] fixed [5];

    read_sram_faults();
    if (sram_faults.size() == 0)
      abort("test mbist_fault needs at least one +sram_fault_* plusarg");

    reset_engine(16, 1'b1);
    cfg_expect(CFG_MBIST_STATUS, 0);
    wait_idle();
    expected_results(1, 1'b1, results, fixed);
    run_mbist(results, fixed);

    // A second run reports afresh, once the intermittent faults are gone
    expected_results(2, 1'b0, results, fixed);
    run_mbist(results, fixed);

    // Reset clears the report, and the next run finds the lasting faults again
    reset_engine(16, 1'b1);
    cfg_expect(CFG_MBIST_STATUS, 0);
    for (int e = 0; e < 5; e++)
      cfg_expect(CFG_MBIST_RESULT_BASE + 8'(e), 0);
    wait_idle();
    expected_results(3, 1'b1, results, fixed);
    run_mbist(results, fixed);
  endtask

  task automatic test_illegal();
    bit [7:0] unused [] = '{8'h0A, 8'h0F, 8'h18, 8'h1F, 8'h23, 8'h2F, 8'h36, 8'h37, 8'h3D, 8'h3F, 8'h47, 8'h80, 8'hFF};
    key_t keys [$];

    repeat (20) begin
      keys.push_back(random_key());
      insert(keys[$], $urandom_range(1));
    end
    wait_idle();
    check_state();
    for (int opcode = 6; opcode < 16; opcode++) begin
      issue(4'(opcode), random_key(), junk());
      issue(4'(opcode), pick(keys), junk());
      lookup(pick(keys));
    end
    foreach (unused[i]) begin
      cfg_read(unused[i]);
      cfg_write(unused[i], {$urandom, $urandom});
    end
    wait_idle();
    for (int addr = 0; addr < 8'h48; addr++)
      if (sb.reg_exists(8'(addr)))
        cfg_read(8'(addr));
    verify_all();
    check_state();
  endtask

  task automatic test_workload();
    answer_t answer;
    key_t key;
    longint window_start;
    longint accepted_start;
    int events_start;
    int permille;

    cfg_write(CFG_EPOCH, WORKLOAD_EPOCH);
    cfg_write(CFG_TIMEOUT, 1);
    wait_idle();

    key = random_key();
    insert(key);
    wait_idle();
    ask(OP_LOOKUP, key, junk(), answer);
    $display("FIGURE lookup_latency %0d", answer.latency);
    if (answer.status != ST_OK || answer.latency > 13)
      sb.fail($sformatf("idle lookup answered %s after %0d edges, limit 13", status_name(answer.status), answer.latency));

    // An eighth of the table is looked up and refreshed once an epoch, as the whole table
    // would be in an epoch eight times longer. The rest is never looked up and ages out.
    repeat (128 * BANKS)
      insert(random_key(), $urandom_range(4) == 0);
    wait_idle();
    sb.collect_new = 1'b1;
    repeat (128 * BANKS)
      insert(random_key(), $urandom_range(4) == 0);
    wait_idle();

    workload_on = 1'b1;
    cycles(2000);
    window_start = cycle;
    accepted_start = accepted_count;
    events_start = sb.count_event;
    cycles(WORKLOAD_EPOCH);
    permille = int'((accepted_count - accepted_start) * 1000 / (cycle - window_start));
    $display("# window: one whole epoch of %0d cycles from cycle %0d, NOW %0d to %0d, so it holds one epoch change with",
             WORKLOAD_EPOCH, window_start, sb.now_lo(window_start), sb.now_hi(cycle));
    $display("# its burst of refreshes and aging removals; %0d looked-up sessions in an epoch of 2^17 cycles are the",
             128 * BANKS);
    $display("# refresh load of a full table of %0d sessions in the default epoch of 2^20 cycles", 1024 * BANKS);
    $display("# %0d requests and %0d events in the window", accepted_count - accepted_start, sb.count_event - events_start);
    $display("FIGURE sustained_permille %0d", permille);
    if (sb.now_lo(cycle) != sb.now_hi(window_start) + 1)
      sb.fail($sformatf("measured window does not hold exactly one epoch change (NOW %0d to %0d)", sb.now_hi(window_start), sb.now_lo(cycle)));
    workload_on = 1'b0;

    cfg_write(CFG_CONTROL, 0);
    settle();
    cycles(300);
    settle();
    check_state();
    calibrate(2);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    rsp_mode = 0;
    evt_mode = 0;

    if (test_name != "reset") begin
      cycles(24);
      release_reset();
    end

    case (test_name)
      "basic": test_basic();
      "displace": test_displace();
      "epoch": test_epoch();
      "aging": test_aging();
      "bulk": test_bulk();
      "config": test_config();
      "nat": test_nat();
      "reset": test_reset();
      "mbist": test_mbist();
      "mbist_fault": test_mbist_fault();
      "illegal": test_illegal();
      "workload": test_workload();
      default: abort($sformatf("unknown test %s", test_name));
    endcase

    settle();
    sb.final_check();
    $display("%s: %0d cycles, %0d requests, %0d events", test_name, cycle, accepted_count, sb.count_event);
    if (sb.errors != 0) begin
      $display("%0d errors", sb.errors);
      $display("BENCH FAIL");
    end else
      $display("BENCH PASS");
    $finish;
  end

endmodule
