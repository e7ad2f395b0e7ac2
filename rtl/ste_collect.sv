// Collect and decision stage.
// A few slot details travel beside the way pipeline from E2, and the rest
// (tag, status, config address, aux of internal commands) ride on the
// command's result word, which every way that returns no stored word hands
// back unchanged. Both meet in the collect register at E10, where the lowest
// hitting way and a way with the echoed word are already picked. The decision made from that register in the next cycle is
// the only source of responses, events, port returns, occupancy changes and
// the direct completion command, so each of them happens at most once a cycle.
// An insert that needs the walk while it is busy probes its rows again as a
// direct command, and the walk takes such inserts in the order they first
// found their rows full.
module ste_collect
  import ste_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,

  // Slot at E2
  input  logic                                    slot_active,
  input  logic [3:0]                              slot_kind,
  input  logic [INSERT_AUX_BITS-1:0]              slot_aux,
  input  logic [ENTRY_BITS-1:0]                   slot_entry,
  input  logic                                    slot_generation,

  // Way returns at E9
  input  logic [WAYS-1:0]                         ret_valid,
  input  logic [WAYS-1:0]                         ret_hit,
  input  logic [WAYS-1:0][BANK_BITS-1:0]          ret_bank,
  input  logic [WAYS-1:0][BANKS-1:0]              ret_valid_vec,
  input  logic [WAYS-1:0][BANKS-1:0]              ret_aged_vec,
  input  logic [WAYS-1:0][BANKS-1:0]              ret_match_vec,
  input  logic [WAYS-1:0][BANKS-1:0]              ret_old_vec,
  input  logic [WAYS-1:0][KEY_BITS-1:0]           ret_key,
  input  logic [WAYS-1:0][2:0]                    ret_flags,
  input  logic [WAYS-1:0][RESULT_BITS-1:0]        ret_result,

  // Config read at E10
  output logic [7:0]                              config_address,
  input  logic [63:0]                             config_data,

  // Engine state
  input  logic [15:0]                             now,
  input  logic [15:0]                             nat_base,
  input  logic [WAYS-1:0][15:0]                   way_occupancy,
  input  logic                                    generation,
  input  logic [ROW_BITS-1:0]                     scan_row,
  input  logic                                    scan_generation,
  output logic [ENTRY_BITS-1:0]                   insert_entry,
  input  logic [WAYS-1:0][ROW_BITS-1:0]           insert_rows,

  // Walk state for its own slots
  input  logic [WAYS-1:0]                         walk_move_ways,
  input  logic [ROW_BITS-1:0]                     walk_move_row,
  input  logic [BANK_BITS-1:0]                    walk_move_bank,
  input  logic                                    walk_move_new_generation,
  input  logic [ROW_BITS-1:0]                     walk_slot_row,
  input  logic                                    walk_victim_bulk,
  input  logic [47:0]                             walk_word,
  input  logic                                    walk_word_port,
  input  logic [TAG_BITS-1:0]                     walk_tag,
  input  logic [1:0]                              walk_way,
  input  logic [ROW_BITS-1:0]                     walk_row,
  input  logic [BANK_BITS-1:0]                    walk_bank,

  // Collect register, for the walk and the scanner
  output logic [3:0]                              col_kind,
  output logic                                    walk_read_return,
  output logic [7:0]                              col_aux,
  output logic [WAYS-1:0][BANKS-1:0]              col_valid_vec,
  output logic [BANKS-1:0]                        col_aged,
  output logic [BANKS-1:0]                        col_match,
  output logic [BANKS-1:0]                        col_old,
  output logic [BANKS-1:0]                        col_target_valid,
  output logic [KEY_BITS-1:0]                     col_key,

  // Decision outputs
  output logic                                    rsp_push,
  output logic [RSP_BITS-1:0]                     rsp_push_data,
  output logic                                    evt_push,
  output logic [EVT_BITS-1:0]                     evt_push_data,
  output logic                                    evt_push_walk,
  output logic                                    evt_release,
  output logic                                    nat_free_valid,
  output logic [13:0]                             nat_free_index,
  output logic [WAYS-1:0]                         occupancy_increment,
  output logic [WAYS-1:0]                         occupancy_decrement,
  output logic                                    count_lookup,
  output logic                                    count_hit,
  output logic                                    count_insert,
  output logic                                    count_delete,
  output logic                                    count_full,
  output logic                                    release_valid,
  output logic [ENTRY_BITS-1:0]                   release_entry,
  output logic                                    insert_done,

  // Direct completion command
  output logic                                    direct_valid,
  output logic [2:0]                              direct_op,
  output logic [WAYS-1:0]                         direct_ways,
  output logic [WAYS-1:0][ROW_BITS-1:0]           direct_rows,
  output logic [BANK_BITS-1:0]                    direct_bank,
  output logic [BANKS-1:0]                        direct_key_we,
  output logic [KEY_BITS-1:0]                     direct_key,
  output logic [2:0]                              direct_flags,
  output logic [RESULT_BITS-1:0]                  direct_result,
  output logic [3:0]                              direct_kind,
  output logic [INSERT_AUX_BITS-1:0]              direct_aux,
  output logic [ENTRY_BITS-1:0]                   direct_entry,
  output logic                                    direct_generation,

  // Insert handed to the walk
  input  logic                                    walk_ready,
  output logic                                    walk_waiting,
  output logic                                    walk_enqueue,
  output logic [TAG_BITS-1:0]                     walk_enqueue_tag,
  output logic [ENTRY_BITS-1:0]                   walk_enqueue_entry,
  output logic [KEY_BITS-1:0]                     walk_enqueue_key,
  output logic [47:0]                             walk_enqueue_word,
  output logic                                    walk_enqueue_port,
  output logic                                    walk_enqueue_generation,

  // Pipeline state
  output logic                                    config_in_flight,
  output logic                                    slots_in_flight
);

  localparam int STAGES = 8;
  localparam int E9 = STAGES - 2;
  localparam int E10 = STAGES - 1;

  // Slot pipeline, E3 to E10
  logic [STAGES-1:0]                        pipe_active;
  logic [STAGES-1:0][3:0]                   pipe_kind;
  logic [STAGES-1:0][INSERT_AUX_BITS-1:0]   pipe_aux;
  logic [STAGES-1:0][ENTRY_BITS-1:0]        pipe_entry;
  logic [STAGES-1:0]                        pipe_generation;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipe_active <= '0;
      pipe_kind <= '0;
    end else begin
      pipe_active <= {pipe_active[STAGES-2:0], slot_active};
      pipe_kind <= {pipe_kind[STAGES-2:0], slot_kind};
    end
  end

  always_ff @(posedge clk) begin
    pipe_aux <= {pipe_aux[STAGES-2:0], slot_aux};
    pipe_entry <= {pipe_entry[STAGES-2:0], slot_entry};
    pipe_generation <= {pipe_generation[STAGES-2:0], slot_generation};
  end

  always_comb begin
    config_in_flight = slot_kind == SLOT_CONFIG;
    for (int stage = 0; stage < E10; stage++) begin
      if (pipe_kind[stage] == SLOT_CONFIG) begin
        config_in_flight = 1'b1;
      end
    end
  end

  assign slots_in_flight = slot_active || (|pipe_active);

  // Return selection at E9. A READ's own way returns the stored word, so the
  // echo is taken from another way.
  logic          probe_e9;
  logic          read_e9;
  logic [1:0]    target_e9;
  logic [1:0]    hit_e9;
  logic [1:0]    echo_e9;
  logic          any_hit_e9;

  assign probe_e9 = pipe_kind[E9] == SLOT_LOOKUP || pipe_kind[E9] == SLOT_INSERT
                 || pipe_kind[E9] == SLOT_DELETE || pipe_kind[E9] == SLOT_WALK_PROBE;
  assign read_e9 = pipe_kind[E9] == SLOT_SCAN_READ || pipe_kind[E9] == SLOT_WALK_READ
                || pipe_kind[E9] == SLOT_WALK_MOVE;

  always_comb begin
    target_e9 = '0;
    hit_e9 = '0;
    echo_e9 = '0;
    any_hit_e9 = 1'b0;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (ret_valid[way]) begin
        target_e9 = 2'(way);
      end
      if (ret_hit[way]) begin
        hit_e9 = 2'(way);
        any_hit_e9 = 1'b1;
      end else if (!(read_e9 && ret_valid[way])) begin
        echo_e9 = 2'(way);
      end
    end
    if (!probe_e9 || !any_hit_e9) begin
      hit_e9 = target_e9;
    end
  end

  // Collect register. A walk READ coming back is flagged from E9, since the
  // flag steers the request hash's input mux in the next cycle.
  logic [WAYS-1:0]        col_hit;
  logic [2:0]             col_flags;
  logic [RESULT_BITS-1:0] col_word;
  logic [RESULT_BITS-1:0] col_echo;
  logic [BANK_BITS-1:0]   col_bank;
  logic [WAYS-1:0]        col_ways;

  always_ff @(posedge clk) begin
    col_hit <= probe_e9 ? ret_hit : '0;
    col_ways <= ret_valid;
    col_valid_vec <= ret_valid_vec;
    col_aged <= ret_aged_vec[target_e9];
    col_match <= ret_match_vec[target_e9];
    col_old <= ret_old_vec[target_e9];
    col_target_valid <= ret_valid_vec[target_e9];
    col_key <= ret_key[target_e9];
    col_flags <= ret_flags[hit_e9];
    col_bank <= ret_bank[hit_e9];
    col_word <= ret_result[hit_e9];
    col_echo <= ret_result[echo_e9];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_read_return <= 1'b0;
    end else begin
      walk_read_return <= pipe_kind[E9] == SLOT_WALK_READ;
    end
  end

  // Config registers are read straight into the response
  logic [INSERT_AUX_BITS-1:0] insert_aux;
  logic                       walk_answer;

  assign config_address = col_echo[ECHO_AUX_LSB +: 8];
  assign col_kind = pipe_kind[E10];
  assign insert_aux = pipe_aux[E10];
  assign col_aux = col_kind == SLOT_INSERT ? 8'(insert_aux) : col_echo[ECHO_AUX_LSB +: 8];
  assign walk_answer = col_kind == SLOT_WALK_DONE || col_kind == SLOT_WALK_FULL;

  // Decision inputs
  logic [TAG_BITS-1:0]            tag;
  logic [WAYS-1:0]                target;
  logic [1:0]                     target_way;
  logic                           any_hit;
  logic [1:0]                     hit_way;
  logic [WAYS-1:0][ROW_BITS-1:0]  echo_rows;
  logic [WAYS-1:0][ROW_BITS-1:0]  key_rows;
  logic [15:0]                    owned_port;
  logic [13:0]                    owned_index;
  logic [13:0]                    echo_index;

  assign tag = walk_answer ? walk_tag : col_echo[ECHO_TAG_LSB +: TAG_BITS];
  assign target = col_ways;
  assign any_hit = |col_hit;
  assign echo_rows = col_echo[31:0];
  assign insert_entry = pipe_entry[E10];
  assign key_rows = col_kind == SLOT_INSERT ? insert_rows : echo_rows;
  assign owned_port = col_word[15:0] - nat_base;
  assign owned_index = owned_port[13:0];
  assign echo_index = 14'(col_echo[15:0] - nat_base);

  always_comb begin
    target_way = '0;
    hit_way = '0;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (target[way]) begin
        target_way = 2'(way);
      end
      if (col_hit[way]) begin
        hit_way = 2'(way);
      end
    end
  end

  // Insert placement: lowest occupancy among ways with a free slot, then lowest
  // free bank. The occupancies are compared pairwise in parallel, since a chain
  // of compares through the chosen way is too slow ahead of the response.
  logic [WAYS-1:0]             way_has_room;
  logic                        any_room;
  logic [WAYS-1:0][WAYS-1:0]   way_first;
  logic [WAYS-1:0]             place_select;
  logic [1:0]                  place_way;
  logic [BANK_BITS-1:0]        place_bank;

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      way_has_room[way] = !(&col_valid_vec[way]);
      for (int other = 0; other < WAYS; other++) begin
        if (way < other) begin
          way_first[way][other] = way_occupancy[way] <= way_occupancy[other];
        end else begin
          way_first[way][other] = way_occupancy[way] < way_occupancy[other];
        end
      end
    end
    any_room = |way_has_room;
    place_way = '0;
    for (int way = 0; way < WAYS; way++) begin
      place_select[way] = way_has_room[way];
      for (int other = 0; other < WAYS; other++) begin
        if (other != way && way_has_room[other] && !way_first[way][other]) begin
          place_select[way] = 1'b0;
        end
      end
      if (place_select[way]) begin
        place_way = 2'(way);
      end
    end
    place_bank = '0;
    for (int bank = BANKS - 1; bank >= 0; bank--) begin
      if (!col_valid_vec[place_way][bank]) begin
        place_bank = BANK_BITS'(bank);
      end
    end
  end

  // Decision
  logic [2:0]             rsp_status;
  logic [1:0]             rsp_way;
  logic [ROW_BITS-1:0]    rsp_row;
  logic [BANK_BITS-1:0]   rsp_bank;
  logic [63:0]            rsp_data;
  logic [1:0]             evt_reason;
  logic [RESULT_BITS-1:0] stored_word;

  assign stored_word = {now, col_echo[47:0]};

  // Inserts waiting for the walk, in the order they found their rows full
  localparam int INSERT_AUX_PORT = 0;
  localparam int INSERT_AUX_WAITING = 1;
  localparam int INSERT_AUX_TICKET = 2;

  logic [1:0]             ticket_head;
  logic [1:0]             ticket_tail;
  logic [2:0]             waiting_count;
  logic                   first_wait;
  logic                   served;
  logic                   recirculate;
  logic [1:0]             ticket;
  logic [ROW_BITS-1:0]    direct_row;

  assign ticket = insert_aux[INSERT_AUX_TICKET +: 2];
  assign walk_waiting = waiting_count != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ticket_head <= '0;
      ticket_tail <= '0;
      waiting_count <= '0;
    end else if (first_wait) begin
      ticket_tail <= ticket_tail + 2'd1;
      waiting_count <= waiting_count + 3'd1;
    end else if (served) begin
      ticket_head <= ticket_head + 2'd1;
      waiting_count <= waiting_count - 3'd1;
    end
  end

  always_comb begin
    direct_rows = {WAYS{direct_row}};
    direct_kind = SLOT_NONE;
    direct_aux = {ticket_tail, 1'b1, insert_aux[INSERT_AUX_PORT]};
    if (recirculate) begin
      direct_rows = insert_rows;
      direct_kind = SLOT_INSERT;
      if (insert_aux[INSERT_AUX_WAITING]) begin
        direct_aux = insert_aux;
      end
    end
  end
  assign direct_entry = pipe_entry[E10];
  assign direct_generation = pipe_generation[E10];

  always_comb begin
    rsp_push = 1'b0;
    rsp_status = ST_OK;
    rsp_way = '0;
    rsp_row = '0;
    rsp_bank = '0;
    rsp_data = '0;
    evt_push = 1'b0;
    evt_reason = EVT_DELETED;
    evt_release = 1'b0;
    nat_free_valid = 1'b0;
    nat_free_index = owned_index;
    occupancy_increment = '0;
    occupancy_decrement = '0;
    count_lookup = 1'b0;
    count_hit = 1'b0;
    count_insert = 1'b0;
    count_delete = 1'b0;
    count_full = 1'b0;
    release_valid = 1'b0;
    insert_done = 1'b0;
    direct_valid = 1'b0;
    direct_op = CMD_WRITE;
    direct_ways = '0;
    direct_row = key_rows[hit_way];
    direct_bank = col_bank;
    direct_key_we = '0;
    direct_key = col_key;
    direct_flags = {col_flags[FLAG_GENERATION], col_flags[FLAG_PORT_OWNED], 1'b1};
    direct_result = col_word;
    walk_enqueue = 1'b0;
    first_wait = 1'b0;
    served = 1'b0;
    recirculate = 1'b0;

    case (col_kind)
      SLOT_LOOKUP: begin
        rsp_push = 1'b1;
        count_lookup = 1'b1;
        if (any_hit) begin
          count_hit = 1'b1;
          rsp_way = hit_way;
          rsp_row = key_rows[hit_way];
          rsp_bank = col_bank;
          rsp_data = col_word;
          if (col_word[63:48] != now) begin
            direct_valid = 1'b1;
            direct_op = CMD_TOUCH;
            direct_ways[hit_way] = 1'b1;
            direct_result = {now, col_word[47:0]};
          end
        end else begin
          rsp_status = ST_MISS;
        end
      end

      SLOT_INSERT: begin
        // A waiting insert's rows are locked, so its probe always finds them full again
        if (insert_aux[INSERT_AUX_WAITING]) begin
          if (walk_ready && ticket == ticket_head) begin
            walk_enqueue = 1'b1;
            served = 1'b1;
          end else begin
            recirculate = 1'b1;
          end
        end else if (any_hit) begin
          rsp_push = 1'b1;
          rsp_status = ST_EXISTS;
          rsp_way = hit_way;
          rsp_row = key_rows[hit_way];
          rsp_bank = col_bank;
          rsp_data = col_word;
          release_valid = 1'b1;
          insert_done = 1'b1;
          nat_free_valid = insert_aux[INSERT_AUX_PORT];
          nat_free_index = echo_index;
        end else if (any_room) begin
          rsp_push = 1'b1;
          rsp_way = place_way;
          rsp_row = key_rows[place_way];
          rsp_bank = place_bank;
          rsp_data = stored_word;
          count_insert = 1'b1;
          occupancy_increment[place_way] = 1'b1;
          release_valid = 1'b1;
          insert_done = 1'b1;
          direct_valid = 1'b1;
          direct_op = CMD_WRITE;
          direct_ways[place_way] = 1'b1;
          direct_row = key_rows[place_way];
          direct_bank = place_bank;
          direct_flags = {pipe_generation[E10], insert_aux[INSERT_AUX_PORT], 1'b1};
          direct_result = stored_word;
        end else if (walk_ready && waiting_count == '0) begin
          walk_enqueue = 1'b1;
        end else begin
          first_wait = 1'b1;
          recirculate = 1'b1;
        end
        if (recirculate) begin
          direct_valid = 1'b1;
          direct_op = CMD_PROBE;
          direct_ways = '1;
          direct_result = col_echo;
        end
      end

      SLOT_DELETE: begin
        rsp_push = 1'b1;
        release_valid = 1'b1;
        if (any_hit) begin
          rsp_way = hit_way;
          rsp_row = key_rows[hit_way];
          rsp_bank = col_bank;
          rsp_data = col_word;
          count_delete = 1'b1;
          evt_push = 1'b1;
          nat_free_valid = col_flags[FLAG_PORT_OWNED];
          occupancy_decrement[hit_way] = 1'b1;
          direct_valid = 1'b1;
          direct_op = CMD_CLEAR;
          direct_ways[hit_way] = 1'b1;
          direct_key_we[col_bank[BANK_INDEX_BITS-1:0]] = 1'b1;
        end else begin
          rsp_status = ST_MISS;
          evt_release = 1'b1;
        end
      end

      SLOT_ANSWER: begin
        rsp_push = 1'b1;
        rsp_status = col_echo[ECHO_STATUS_LSB +: 3];
      end

      SLOT_CONFIG: begin
        rsp_push = 1'b1;
        rsp_status = col_echo[ECHO_STATUS_LSB +: 3];
        if (col_echo[ECHO_STATUS_LSB +: 3] == ST_OK) begin
          rsp_data = config_data;
        end
      end

      SLOT_SCAN_READ: begin
        if (col_aux[SCAN_AUX_REMOVE]) begin
          evt_push = 1'b1;
          evt_reason = col_aux[SCAN_AUX_BULK] ? EVT_BULK : EVT_AGED;
          nat_free_valid = col_flags[FLAG_PORT_OWNED];
          occupancy_decrement[target_way] = 1'b1;
        end else begin
          direct_valid = 1'b1;
          direct_op = CMD_WRITE_KEY;
          direct_ways = target;
          direct_row = scan_row;
          direct_bank = col_aux[BANK_BITS-1:0];
          direct_flags = {scan_generation, col_flags[FLAG_PORT_OWNED], 1'b1};
        end
      end

      SLOT_WALK_READ: begin
        if (walk_victim_bulk) begin
          evt_push = 1'b1;
          evt_reason = EVT_BULK;
          nat_free_valid = col_flags[FLAG_PORT_OWNED];
          occupancy_decrement[target_way] = 1'b1;
          direct_valid = 1'b1;
          direct_op = CMD_CLEAR;
          direct_ways = target;
          direct_row = walk_slot_row;
          direct_key_we[col_aux[BANK_INDEX_BITS-1:0]] = 1'b1;
        end
      end

      SLOT_WALK_MOVE: begin
        occupancy_decrement = target;
        occupancy_increment = walk_move_ways;
        direct_valid = 1'b1;
        direct_op = CMD_WRITE;
        direct_ways = walk_move_ways;
        direct_row = walk_move_row;
        direct_bank = walk_move_bank;
        if (walk_move_new_generation) begin
          direct_flags[FLAG_GENERATION] = generation;
        end
      end

      SLOT_WALK_DONE: begin
        rsp_push = 1'b1;
        rsp_way = walk_way;
        rsp_row = walk_row;
        rsp_bank = walk_bank;
        rsp_data = col_echo;
        count_insert = 1'b1;
        occupancy_increment[walk_way] = 1'b1;
      end

      SLOT_WALK_FULL: begin
        rsp_push = 1'b1;
        rsp_status = ST_FULL;
        count_full = 1'b1;
        nat_free_valid = walk_word_port;
        nat_free_index = 14'(walk_word[15:0] - nat_base);
      end

      default: begin
      end
    endcase
  end

  assign release_entry = pipe_entry[E10];

  assign rsp_push_data = {tag, rsp_status, rsp_way, rsp_row, rsp_bank, rsp_data};
  assign evt_push_data = {evt_reason, col_flags[FLAG_PORT_OWNED], 5'd0, col_word[RW_STAMP_LSB-1:RW_STATE_LSB], col_key};

  assign walk_enqueue_tag = tag;
  assign walk_enqueue_entry = pipe_entry[E10];
  assign walk_enqueue_key = col_key;
  assign walk_enqueue_word = col_echo[47:0];
  assign walk_enqueue_port = insert_aux[INSERT_AUX_PORT];
  assign walk_enqueue_generation = pipe_generation[E10];
  assign evt_push_walk = evt_push && col_kind == SLOT_WALK_READ;

endmodule
