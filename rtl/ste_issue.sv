// Issue stage: picks one command a cycle and drives the spine command register.
// Completion commands go first (the decision stage's own command, then the
// walk's, then the scanner's), then starting commands (walk probe, scan step,
// the request in the hash register). Only starting commands check locks, event
// places and NAT return room, and a request also needs a free response place.
// Every request takes one slot here, with or without a way command, so that
// answers leave in acceptance order.
module ste_issue
  import ste_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  // Decision stage command, never refused
  input  logic                                direct_valid,
  input  logic [2:0]                          direct_op,
  input  logic [WAYS-1:0]                     direct_ways,
  input  logic [WAYS-1:0][ROW_BITS-1:0]       direct_rows,
  input  logic [BANK_BITS-1:0]                direct_bank,
  input  logic [BANKS-1:0]                    direct_key_we,
  input  logic [KEY_BITS-1:0]                 direct_key,
  input  logic [2:0]                          direct_flags,
  input  logic [RESULT_BITS-1:0]              direct_result,
  input  logic [3:0]                          direct_kind,
  input  logic [INSERT_AUX_BITS-1:0]          direct_aux,
  input  logic [ENTRY_BITS-1:0]               direct_entry,
  input  logic                                direct_generation,

  // Walk command
  input  logic                                walk_valid,
  input  logic                                walk_start,
  input  logic [2:0]                          walk_op,
  input  logic [WAYS-1:0]                     walk_ways,
  input  logic [WAYS-1:0][ROW_BITS-1:0]       walk_rows,
  input  logic [BANK_BITS-1:0]                walk_bank,
  input  logic [KEY_BITS-1:0]                 walk_key,
  input  logic [2:0]                          walk_flags,
  input  logic [RESULT_BITS-1:0]              walk_result,
  input  logic [3:0]                          walk_kind,
  output logic                                walk_grant,

  // Scanner command
  input  logic                                scan_valid,
  input  logic                                scan_start,
  input  logic [2:0]                          scan_op,
  input  logic [WAYS-1:0]                     scan_ways,
  input  logic [ROW_BITS-1:0]                 scan_row,
  input  logic [1:0]                          scan_start_way,
  input  logic [ROW_BITS-1:0]                 scan_start_row,
  input  logic [BANK_BITS-1:0]                scan_bank,
  input  logic [BANKS-1:0]                    scan_key_we,
  input  logic [RESULT_BITS-1:0]              scan_result,
  input  logic [3:0]                          scan_kind,
  output logic                                scan_grant,

  // Request in the hash register
  input  logic                                stage_valid,
  input  logic [3:0]                          stage_opcode,
  input  logic [TAG_BITS-1:0]                 stage_tag,
  input  logic [KEY_BITS-1:0]                 stage_key,
  input  logic [OPERAND_NAT_BIT:0]            stage_operand,
  input  logic                                stage_answer,
  input  logic                                stage_config,
  input  logic [2:0]                          stage_status,
  input  logic [WAYS-1:0][ROW_BITS-1:0]       stage_rows,
  output logic                                stage_pop,

  // Lock table
  input  logic                                write_stall,
  input  logic                                lookup_stall,
  input  logic                                entry_free,
  input  logic [ENTRY_BITS-1:0]               free_entry,
  input  logic                                scan_held,
  input  logic                                step_due,
  output logic                                alloc_valid,
  output logic [WAYS-1:0][ROW_BITS-1:0]       alloc_rows,
  output logic [WAYS-1:0]                     alloc_held,
  output logic                                walk_alloc_valid,

  // Event places
  input  logic [4:0]                          event_space,
  output logic [4:0]                          issue_reserve,

  // NAT ports
  input  logic                                nat_busy,
  input  logic                                nat_alloc_valid,
  input  logic [13:0]                         nat_alloc_index,
  input  logic                                nat_exhausted,
  input  logic                                nat_free_low,
  input  logic [15:0]                         nat_base,
  output logic                                nat_alloc_pop,

  // Response places, freed by transfers
  input  logic                                rsp_done,

  // Engine state
  input  logic [KEY_BITS-1:0]                 mask,
  input  logic                                generation,
  input  logic                                sweep_running,
  input  logic                                collect_insert_done,
  input  logic                                walk_insert_done,
  output logic                                bulk_start,

  // Spine command register
  output logic [WAYS-1:0]                     cmd_valid,
  output logic [2:0]                          cmd_op,
  output logic [WAYS-1:0][ROW_BITS-1:0]       cmd_row,
  output logic [WAYS-1:0][BANKS-1:0]          cmd_key_ce,
  output logic [WAYS-1:0][BANKS-1:0]          cmd_key_we,
  output logic [BANK_BITS-1:0]                cmd_bank,
  output logic [KEY_BITS-1:0]                 cmd_key,
  output logic [2:0]                          cmd_flags,
  output logic [RESULT_BITS-1:0]              cmd_result,

  // Slot going down the spine with the command
  output logic                                slot_active,
  output logic [3:0]                          slot_kind,
  output logic [INSERT_AUX_BITS-1:0]          slot_aux,
  output logic [ENTRY_BITS-1:0]               slot_entry,
  output logic                                slot_generation
);

  // Request decode
  logic [2:0] next_status;
  logic is_lookup;
  logic is_insert;
  logic is_delete;
  logic is_bulk;
  logic wants_port;
  logic nat_low;
  logic no_port;
  logic [2:0] insert_count;
  logic bulk_phase;

  assign is_lookup = !stage_answer && stage_opcode == OP_LOOKUP;
  assign is_insert = !stage_answer && stage_opcode == OP_INSERT;
  assign is_delete = !stage_answer && stage_opcode == OP_DELETE;
  assign is_bulk = !stage_answer && stage_opcode == OP_BULK_DELETE;
  assign wants_port = stage_operand[OPERAND_NAT_BIT];
  assign nat_low = nat_free_low;
  assign no_port = is_insert && wants_port && !nat_busy && !nat_alloc_valid && nat_exhausted;

  // Status of a request answered without the table
  always_comb begin
    if (no_port) begin
      next_status = ST_NO_PORT;
    end else if (stage_answer) begin
      next_status = stage_status;
    end else if (is_bulk && sweep_running) begin
      next_status = ST_BUSY;
    end else begin
      next_status = ST_OK;
    end
  end

  // Response places. A request takes its place when it leaves the hash
  // register. The count is updated from a registered pop, so that the late
  // issue decision does not reach the counter.
  logic [CREDIT_BITS-1:0] response_places;
  logic                   pop_q;
  logic                   response_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_places <= CREDIT_BITS'(RESPONSE_PLACES);
      pop_q <= 1'b0;
    end else begin
      response_places <= response_places - CREDIT_BITS'(pop_q) + CREDIT_BITS'(rsp_done);
      pop_q <= stage_pop;
    end
  end

  assign response_free = response_places > CREDIT_BITS'(pop_q);

  // Request readiness
  logic request_ready;
  logic [4:0] delete_hold;

  always_comb begin
    request_ready = 1'b0;
    if (stage_valid && response_free) begin
      if (stage_answer) begin
        request_ready = 1'b1;
      end else if (is_lookup) begin
        request_ready = !lookup_stall;
      end else if (is_insert) begin
        request_ready = no_port
                     || (!write_stall && entry_free && !nat_low
                         && insert_count != 3'(INSERT_LIMIT)
                         && (!wants_port || (!nat_busy && nat_alloc_valid)));
      end else if (is_delete) begin
        request_ready = !write_stall && entry_free && !nat_low
                     && event_space >= 5'd1 + delete_hold;
      end else if (is_bulk) begin
        request_ready = sweep_running || insert_count == '0;
      end else begin
        request_ready = 1'b1;
      end
    end
  end

  // Event places shared by steps and deletes. While a step is due, deletes
  // must leave it BANKS places, but the first delete after each step may take
  // the place the step left it, so that neither a stream of deletes nor steps
  // at a short interval can keep the other waiting.
  logic scan_step_ready;
  logic delete_waiting;
  logic delete_since_step;

  assign delete_waiting = stage_valid && is_delete;
  assign delete_hold = (step_due && delete_since_step) ? 5'(BANKS) : '0;
  assign scan_step_ready = !scan_held && entry_free && !nat_low
                        && event_space >= 5'(BANKS) + 5'(delete_waiting && !delete_since_step);

  // Arbitration
  logic take_walk;
  logic take_scan;
  logic take_request;

  always_comb begin
    take_walk = 1'b0;
    take_scan = 1'b0;
    take_request = 1'b0;
    if (!direct_valid) begin
      if (walk_valid && !walk_start) begin
        take_walk = 1'b1;
      end else if (scan_valid && !scan_start) begin
        take_scan = 1'b1;
      end else if (walk_valid) begin
        take_walk = 1'b1;
      end else if (scan_valid && scan_step_ready) begin
        take_scan = 1'b1;
      end else if (request_ready) begin
        take_request = 1'b1;
      end
    end
  end

  assign walk_grant = take_walk;
  assign scan_grant = take_scan;
  assign walk_alloc_valid = take_walk && walk_start;

  // Request effects
  logic bulk_second;

  assign bulk_second = is_bulk && !sweep_running && bulk_phase;
  assign stage_pop = take_request && !(is_bulk && !sweep_running && !bulk_phase);
  assign bulk_start = take_request && bulk_second;
  assign nat_alloc_pop = take_request && is_insert && wants_port && !no_port;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bulk_phase <= 1'b0;
    end else if (take_request && is_bulk && !sweep_running) begin
      bulk_phase <= !bulk_phase;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      insert_count <= '0;
    end else begin
      insert_count <= insert_count + 3'(take_request && is_insert && !no_port)
                    - 3'(collect_insert_done) - 3'(walk_insert_done);
    end
  end

  // Lock entries
  logic scan_step_grant;

  assign scan_step_grant = take_scan && scan_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delete_since_step <= 1'b1;
    end else if (scan_step_grant) begin
      delete_since_step <= 1'b0;
    end else if (take_request && is_delete) begin
      delete_since_step <= 1'b1;
    end
  end

  assign alloc_valid = (take_request && (is_delete || (is_insert && !no_port))) || scan_step_grant;

  // The entry's rows are picked by whether a scan step could start, not by the
  // late arbitration, since only the winner allocates
  logic scan_step_offered;

  assign scan_step_offered = scan_valid && scan_start && scan_step_ready;

  always_comb begin
    alloc_held = '1;
    if (scan_step_offered) begin
      alloc_rows = {WAYS{scan_start_row}};
      alloc_held = '0;
      alloc_held[scan_start_way] = 1'b1;
    end else begin
      alloc_rows = stage_rows;
    end
  end

  // Simulation checks start once a reset has been seen, because before
  // that the state is whatever the simulator or the silicon powered up with
`ifndef SYNTHESIS
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checking <= 1'b1;
    end
  end

  // Lock, place and limit rules at issue
  always_ff @(posedge clk) begin
    if (rst_n && checking) begin
      assert (!(take_request && (is_insert || is_delete) && alloc_valid) || !write_stall);
      assert (!(take_request && is_lookup) || !lookup_stall);
      assert (!scan_step_grant || !scan_held);
      assert (issue_reserve <= event_space);
      assert (insert_count <= 3'(INSERT_LIMIT));
      assert (response_places <= CREDIT_BITS'(RESPONSE_PLACES));
    end
  end
`endif

  // Event places
  always_comb begin
    issue_reserve = '0;
    if (take_request && is_delete) begin
      issue_reserve = 5'd1;
    end else if (scan_step_grant) begin
      issue_reserve = 5'(BANKS);
    end
  end

  // Selected command
  logic                            next_active;
  logic [WAYS-1:0]                 next_ways;
  logic [2:0]                      next_op;
  logic [WAYS-1:0][ROW_BITS-1:0]   next_rows;
  logic [BANK_BITS-1:0]            next_bank;
  logic [BANKS-1:0]                next_clear;
  logic [KEY_BITS-1:0]             next_key;
  logic [2:0]                      next_flags;
  logic [RESULT_BITS-1:0]          next_result;
  logic [3:0]                      next_kind;
  logic [INSERT_AUX_BITS-1:0]      next_aux;
  logic [15:0]                     port_number;
  logic [RESULT_BITS-1:0]          request_result;

  assign port_number = nat_base + 16'(nat_alloc_index);

  // A request's result word carries its tag back to the decision stage, with
  // the insert's word, or the rows of a lookup or delete, or the status and
  // config address of a request answered without the table
  always_comb begin
    request_result = '0;
    request_result[ECHO_TAG_LSB +: TAG_BITS] = stage_tag;
    if (is_insert && !no_port) begin
      request_result[47:0] = {stage_operand[47:16], wants_port ? port_number : stage_operand[15:0]};
    end else begin
      request_result[ECHO_AUX_LSB +: 8] = stage_operand[7:0];
      request_result[ECHO_STATUS_LSB +: 3] = next_status;
      request_result[31:0] = stage_rows;
    end
  end

  always_comb begin
    next_active = 1'b1;
    next_ways = '0;
    next_op = CMD_PROBE;
    next_rows = stage_rows;
    next_bank = '0;
    next_clear = '0;
    next_key = stage_key;
    next_flags = '0;
    next_result = request_result;
    next_kind = SLOT_NONE;
    next_aux = '0;
    if (direct_valid) begin
      next_ways = direct_ways;
      next_op = direct_op;
      next_rows = direct_rows;
      next_bank = direct_bank;
      next_clear = direct_key_we;
      next_key = direct_key;
      next_flags = direct_flags;
      next_result = direct_result;
      next_kind = direct_kind;
      next_aux = direct_aux;
    end else if (take_walk) begin
      next_ways = walk_ways;
      next_op = walk_op;
      next_rows = walk_rows;
      next_bank = walk_bank;
      next_key = walk_key;
      next_flags = walk_flags;
      next_result = walk_result;
      next_kind = walk_kind;
    end else if (take_scan) begin
      next_ways = scan_ways;
      next_op = scan_op;
      next_rows = {WAYS{scan_row}};
      next_bank = scan_bank;
      next_clear = scan_key_we;
      next_result = scan_result;
      next_kind = scan_kind;
    end else begin
      if (stage_answer || no_port) begin
        next_kind = stage_config ? SLOT_CONFIG : SLOT_ANSWER;
      end else if (is_bulk) begin
        next_kind = (sweep_running || bulk_phase) ? SLOT_ANSWER : SLOT_NONE;
        if (!sweep_running) begin
          next_ways = '1;
          next_op = CMD_LOAD_MASK;
          next_bank = BANK_BITS'(bulk_phase);
          next_key = bulk_phase ? mask : stage_key;
        end
      end else if (is_lookup) begin
        next_ways = '1;
        next_kind = SLOT_LOOKUP;
      end else if (is_delete) begin
        next_ways = '1;
        next_kind = SLOT_DELETE;
      end else if (is_insert) begin
        next_ways = '1;
        next_kind = SLOT_INSERT;
        next_aux = INSERT_AUX_BITS'(wants_port);
      end
      // The request's fields are chosen without the lock compare, which then
      // only gates the few control bits below
      if (!take_request) begin
        next_active = 1'b0;
        next_ways = '0;
        next_kind = SLOT_NONE;
      end
    end
  end

  // Key SRAM enables, one bit per bank
  logic [BANKS-1:0] bank_select;
  logic [BANKS-1:0] next_key_ce;
  logic [BANKS-1:0] next_key_we;

  always_comb begin
    bank_select = '0;
    bank_select[next_bank[BANK_INDEX_BITS-1:0]] = 1'b1;
    next_key_ce = '0;
    next_key_we = '0;
    case (next_op)
      CMD_PROBE, CMD_TOUCH, CMD_SCAN: next_key_ce = '1;
      CMD_WRITE, CMD_WRITE_KEY: begin
        next_key_ce = bank_select;
        next_key_we = bank_select;
      end
      CMD_CLEAR: begin
        next_key_ce = next_clear;
        next_key_we = next_clear;
      end
      CMD_READ: next_key_ce = bank_select;
      default: begin
      end
    endcase
  end

  // Spine command register. Key SRAM enables are registered per way, because the
  // way's command register passes them to the SRAMs without looking at cmd_valid.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= '0;
      cmd_key_ce <= '0;
      cmd_key_we <= '0;
      slot_active <= 1'b0;
      slot_kind <= SLOT_NONE;
    end else begin
      cmd_valid <= next_ways;
      for (int way = 0; way < WAYS; way++) begin
        cmd_key_ce[way] <= next_ways[way] ? next_key_ce : '0;
        cmd_key_we[way] <= next_ways[way] ? next_key_we : '0;
      end
      slot_active <= next_active;
      slot_kind <= next_kind;
    end
  end

  always_ff @(posedge clk) begin
    cmd_op <= next_op;
    cmd_row <= next_rows;
    cmd_bank <= next_bank;
    cmd_key <= next_key;
    cmd_flags <= next_flags;
    cmd_result <= next_result;
    slot_aux <= next_aux;
    slot_entry <= direct_valid ? direct_entry : free_entry;
    slot_generation <= direct_valid ? direct_generation : generation;
  end

endmodule
