// Cuckoo displacement walk for inserts that found every candidate slot full.
// The walk takes one insert at a time with its key and word, and inserts that
// find it busy keep probing their own rows from the decision stage until their
// turn comes. We search up to four victims, each read from a row the walk holds,
// hashed by the request hash as its READ comes back, locked in a reserved entry
// and probed for a free slot in a row nobody else holds, then move the path from
// its far end and write the insert into the first victim's slot. A victim that
// matches a running bulk delete is removed with an event instead of being moved.
// The walk has an event place of its own for that, and while a sweep runs it
// takes the next insert only once its last such event has left the FIFO.
module ste_displace
  import ste_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  // Settings
  input  logic [15:0]                         now,
  input  logic [15:0]                         timeout,
  input  logic                                aging_enable,
  input  logic                                sweep_running,
  input  logic                                generation,

  // Inserts from the decision stage
  input  logic                                enqueue,
  input  logic [TAG_BITS-1:0]                 enqueue_tag,
  input  logic [ENTRY_BITS-1:0]               enqueue_entry,
  input  logic [KEY_BITS-1:0]                 enqueue_key,
  input  logic [47:0]                         enqueue_word,
  input  logic                                enqueue_port,
  input  logic                                enqueue_generation,

  // Command to the issue stage
  output logic                                cmd_valid,
  output logic                                cmd_start,
  output logic [2:0]                          cmd_op,
  output logic [WAYS-1:0]                     cmd_ways,
  output logic [WAYS-1:0][ROW_BITS-1:0]       cmd_rows,
  output logic [BANK_BITS-1:0]                cmd_bank,
  output logic [KEY_BITS-1:0]                 cmd_key,
  output logic [2:0]                          cmd_flags,
  output logic [RESULT_BITS-1:0]              cmd_result,
  output logic [3:0]                          cmd_kind,
  input  logic                                grant,

  // Lock table: the current item's rows are those of the insert's own entry,
  // then those of the last victim's entry
  output logic [ENTRY_BITS-1:0]               owner_entry,
  output logic [ENTRY_BITS-1:0]               current_entry,
  input  logic [WAYS-1:0][ROW_BITS-1:0]       current_rows,
  input  logic [WAYS-1:0][ROW_BITS-1:0]       victim_rows,
  output logic                                victim_hash,
  output logic [1:0]                          lock_slot,
  input  logic [WAYS-1:0]                     held_other,
  output logic [ALL_ENTRIES-1:0]              release_mask,
  output logic                                insert_done,

  // The walk's own event place
  input  logic                                place_free,

  // Returns
  input  logic [3:0]                          col_kind,
  input  logic                                walk_read_return,
  input  logic [7:0]                          col_aux,
  input  logic [WAYS-1:0][BANKS-1:0]          col_valid_vec,
  input  logic [BANKS-1:0]                    col_target_valid,
  input  logic [BANKS-1:0]                    col_match,
  input  logic [BANKS-1:0]                    col_old,

  // State for the decision stage
  output logic [WAYS-1:0]                     move_ways,
  output logic [ROW_BITS-1:0]                 move_row,
  output logic [BANK_BITS-1:0]                move_bank,
  output logic                                move_new_generation,
  output logic [ROW_BITS-1:0]                 slot_row,
  output logic                                victim_bulk,
  output logic [47:0]                         head_word,
  output logic [TAG_BITS-1:0]                 head_tag,
  output logic                                head_port,
  output logic [1:0]                          first_way,
  output logic [ROW_BITS-1:0]                 first_row,
  output logic [BANK_BITS-1:0]                first_bank,

  output logic                                ready,
  output logic                                busy
);

  typedef enum logic [3:0] {
    WALK_IDLE,
    WALK_PICK,
    WALK_PICK_BANK,
    WALK_SCAN_VICTIM,
    WALK_READ_VICTIM,
    WALK_WAIT_READ,
    WALK_PROBE_VICTIM,
    WALK_WAIT_PROBE,
    WALK_MOVE,
    WALK_WAIT_MOVE,
    WALK_FINAL,
    WALK_FULL,
    WALK_WAIT_ANSWER
  } walk_state_t;

  // Walking insert
  logic                     insert_valid;
  logic [TAG_BITS-1:0]      insert_tag;
  logic [ENTRY_BITS-1:0]    insert_entry;
  logic [KEY_BITS-1:0]      insert_key;
  logic [47:0]              insert_word;
  logic                     insert_port;
  logic                     insert_generation;
  logic                     answered;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      insert_valid <= 1'b0;
    end else if (enqueue) begin
      insert_valid <= 1'b1;
    end else if (answered) begin
      insert_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (enqueue) begin
      insert_tag <= enqueue_tag;
      insert_entry <= enqueue_entry;
      insert_key <= enqueue_key;
      insert_word <= enqueue_word;
      insert_port <= enqueue_port;
      insert_generation <= enqueue_generation;
    end
  end

  // Walk registers
  walk_state_t                          state;
  logic [1:0]                           step;
  logic [1:0]                           move_step;
  logic [1:0]                           last_step;
  logic [WALK_STEPS-1:0][1:0]           path_way;
  logic [WALK_STEPS-1:0][ROW_BITS-1:0]  path_row;
  logic [WALK_STEPS-1:0][BANK_BITS-1:0] path_bank;
  logic [WALK_STEPS-1:0]                path_new_generation;
  logic [1:0]                           free_way;
  logic [ROW_BITS-1:0]                  free_row;
  logic [BANK_BITS-1:0]                 free_bank;
  logic [WAYS-1:0]                      current_usable;
  logic [WAYS-1:0]                      victim_usable;
  logic [1:0]                           rotate_way;
  logic [BANK_BITS-1:0]                 rotate_bank;

  assign owner_entry = insert_entry;
  assign current_entry = step == '0 ? insert_entry : ENTRY_BITS'(LOCK_ENTRIES) + ENTRY_BITS'(step - 2'd1);
  assign busy = state != WALK_IDLE || insert_valid;
  assign ready = !busy && (place_free || !sweep_running);
  assign lock_slot = step;

  // The victim's key is hashed in the cycle its READ comes back. Only the walk
  // issues such a READ, and it waits for the return in WALK_WAIT_READ.
  assign victim_hash = walk_read_return;

  // Victim choice: a held row in another way than the current item's own slot,
  // rotating over ways and banks, never a slot already on the path. The way and
  // row are picked in one cycle and the bank in the next.
  logic [WAYS-1:0]       pick_ways;
  logic                  pick_found;
  logic [1:0]            pick_way;
  logic [BANK_BITS-1:0]  pick_bank;
  logic [BANKS-1:0]      on_path;

  always_comb begin
    pick_ways = current_usable;
    if (step != '0) begin
      pick_ways[path_way[step - 2'd1]] = 1'b0;
    end
    pick_found = 1'b0;
    pick_way = '0;
    for (int offset = WAYS - 1; offset >= 0; offset--) begin
      if (pick_ways[2'(rotate_way + 2'(offset))]) begin
        pick_found = 1'b1;
        pick_way = 2'(rotate_way + 2'(offset));
      end
    end
    on_path = '0;
    for (int index = 0; index < WALK_STEPS; index++) begin
      if (2'(index) < step && path_way[index] == path_way[step] && path_row[index] == path_row[step]) begin
        on_path[path_bank[index][BANK_INDEX_BITS-1:0]] = 1'b1;
      end
    end
    pick_bank = '0;
    for (int offset = BANKS - 1; offset >= 0; offset--) begin
      if (!on_path[(32'(rotate_bank) + offset) % BANKS]) begin
        pick_bank = BANK_BITS'((32'(rotate_bank) + offset) % BANKS);
      end
    end
  end

  // Free slot seen by the victim's probe
  logic                  probe_found;
  logic [1:0]            probe_way;
  logic [BANK_BITS-1:0]  probe_bank;

  always_comb begin
    probe_found = 1'b0;
    probe_way = '0;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (victim_usable[way] && 2'(way) != path_way[step] && !(&col_valid_vec[way])) begin
        probe_found = 1'b1;
        probe_way = 2'(way);
      end
    end
    probe_bank = '0;
    for (int bank = BANKS - 1; bank >= 0; bank--) begin
      if (!col_valid_vec[probe_way][bank]) begin
        probe_bank = BANK_BITS'(bank);
      end
    end
  end

  // Bulk-delete check of the victim
  logic victim_bank_match;
  logic scan_return;

  // The SCAN can come back before the victim's READ is granted, when refresh
  // writes hold the READ back, so both states take it.
  assign scan_return = (state == WALK_READ_VICTIM || state == WALK_WAIT_READ) && col_kind == SLOT_WALK_SCAN;
  logic [BANK_INDEX_BITS-1:0] victim_bank;

  assign victim_bank = path_bank[step][BANK_INDEX_BITS-1:0];
  assign victim_bank_match = sweep_running && col_target_valid[victim_bank] && col_match[victim_bank];

  // Commands
  logic [RESULT_BITS-1:0] scan_operand;

  always_comb begin
    scan_operand = '0;
    scan_operand[SCAN_NOW_LSB +: 16] = now;
    scan_operand[SCAN_TIMEOUT_LSB +: 16] = timeout;
    scan_operand[SCAN_AGING_BIT] = aging_enable;
    scan_operand[SCAN_SWEEP_BIT] = sweep_running;
    scan_operand[SCAN_OLD_GEN_BIT] = !generation;
  end

  // Slot details for the decision stage ride on the result word, which the
  // ways return unchanged for every command but the final WRITE
  logic [7:0] cmd_aux;

  always_comb begin
    cmd_valid = 1'b0;
    cmd_start = 1'b0;
    cmd_op = CMD_READ;
    cmd_ways = '0;
    cmd_rows = {WAYS{path_row[step]}};
    cmd_bank = path_bank[step];
    cmd_key = insert_key;
    cmd_flags = {insert_generation, insert_port, 1'b1};
    cmd_result = scan_operand;
    cmd_kind = SLOT_NONE;
    cmd_aux = {6'd0, step};
    case (state)
      WALK_SCAN_VICTIM: begin
        cmd_valid = 1'b1;
        cmd_op = CMD_SCAN;
        cmd_ways[path_way[step]] = 1'b1;
        cmd_kind = SLOT_WALK_SCAN;
      end
      WALK_READ_VICTIM: begin
        cmd_valid = 1'b1;
        cmd_op = CMD_READ;
        cmd_ways[path_way[step]] = 1'b1;
        cmd_kind = SLOT_WALK_READ;
        cmd_aux = {5'd0, path_bank[step]};
      end
      // The probe reads only the valid bits of the victim's rows, so it carries
      // the insert's key, which no row holds
      WALK_PROBE_VICTIM: begin
        cmd_valid = 1'b1;
        cmd_start = 1'b1;
        cmd_op = CMD_PROBE;
        cmd_ways = '1;
        cmd_rows = victim_rows;
        cmd_kind = SLOT_WALK_PROBE;
      end
      WALK_MOVE: begin
        cmd_valid = 1'b1;
        cmd_op = CMD_READ;
        cmd_ways[path_way[move_step]] = 1'b1;
        cmd_rows = {WAYS{path_row[move_step]}};
        cmd_bank = path_bank[move_step];
        cmd_kind = SLOT_WALK_MOVE;
        cmd_aux = {6'd0, move_step};
      end
      WALK_FINAL: begin
        cmd_valid = 1'b1;
        cmd_op = CMD_WRITE;
        cmd_ways[path_way[0]] = 1'b1;
        cmd_rows = {WAYS{path_row[0]}};
        cmd_bank = path_bank[0];
        cmd_key = insert_key;
        cmd_result = {now, insert_word};
        cmd_kind = SLOT_WALK_DONE;
      end
      WALK_FULL: begin
        cmd_valid = 1'b1;
        cmd_kind = SLOT_WALK_FULL;
      end
      default: begin
      end
    endcase
    if (state != WALK_FINAL) begin
      cmd_result[ECHO_AUX_LSB +: 8] = cmd_aux;
    end
  end

  // Locks are given back once the insert's own WRITE, or its FULL answer, has issued
  logic finish;

  assign finish = grant && (state == WALK_FINAL || state == WALK_FULL);
  assign insert_done = finish;

  always_comb begin
    release_mask = '0;
    if (finish) begin
      release_mask[owner_entry] = 1'b1;
      release_mask[ALL_ENTRIES-1:LOCK_ENTRIES] = '1;
    end
  end

  assign answered = state == WALK_WAIT_ANSWER && (col_kind == SLOT_WALK_DONE || col_kind == SLOT_WALK_FULL);

  // Sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= WALK_IDLE;
      rotate_way <= '0;
      rotate_bank <= '0;
    end else begin
      case (state)
        WALK_IDLE: begin
          if (insert_valid) begin
            state <= WALK_PICK;
          end
        end
        WALK_PICK: begin
          rotate_way <= rotate_way + 2'd1;
          state <= pick_found ? WALK_PICK_BANK : WALK_FULL;
        end
        WALK_PICK_BANK: begin
          rotate_bank <= rotate_bank + BANK_BITS'(1);
          if (rotate_bank == BANK_BITS'(BANKS - 1)) begin
            rotate_bank <= '0;
          end
          state <= WALK_SCAN_VICTIM;
        end
        WALK_SCAN_VICTIM: begin
          if (grant) begin
            state <= WALK_READ_VICTIM;
          end
        end
        WALK_READ_VICTIM: begin
          if (grant) begin
            state <= WALK_WAIT_READ;
          end
        end
        WALK_WAIT_READ: begin
          if (col_kind == SLOT_WALK_READ) begin
            if (victim_bulk) begin
              state <= step == '0 ? WALK_FINAL : WALK_MOVE;
            end else begin
              state <= WALK_PROBE_VICTIM;
            end
          end
        end
        WALK_PROBE_VICTIM: begin
          if (grant) begin
            state <= WALK_WAIT_PROBE;
          end
        end
        WALK_WAIT_PROBE: begin
          if (col_kind == SLOT_WALK_PROBE) begin
            if (probe_found) begin
              state <= WALK_MOVE;
            end else if (step == 2'(WALK_STEPS - 1)) begin
              state <= WALK_FULL;
            end else begin
              state <= WALK_PICK;
            end
          end
        end
        WALK_MOVE: begin
          if (grant && move_step == '0) begin
            state <= WALK_WAIT_MOVE;
          end
        end
        WALK_WAIT_MOVE: begin
          if (col_kind == SLOT_WALK_MOVE && col_aux[1:0] == '0) begin
            state <= WALK_FINAL;
          end
        end
        WALK_FINAL, WALK_FULL: begin
          if (grant) begin
            state <= WALK_WAIT_ANSWER;
          end
        end
        WALK_WAIT_ANSWER: begin
          if (answered) begin
            state <= WALK_IDLE;
          end
        end
        default: begin
          state <= WALK_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (state)
      WALK_IDLE: begin
        step <= '0;
        current_usable <= '1;
        victim_bulk <= 1'b0;
      end
      WALK_PICK: begin
        path_way[step] <= pick_way;
        path_row[step] <= current_rows[pick_way];
        path_new_generation[step] <= 1'b0;
      end
      WALK_PICK_BANK: begin
        path_bank[step] <= pick_bank;
      end
      WALK_READ_VICTIM: begin
        if (scan_return) begin
          victim_bulk <= victim_bank_match;
          path_new_generation[step] <= sweep_running && col_old[victim_bank] && !col_match[victim_bank];
        end
      end
      WALK_WAIT_READ: begin
        if (scan_return) begin
          victim_bulk <= victim_bank_match;
          path_new_generation[step] <= sweep_running && col_old[victim_bank] && !col_match[victim_bank];
        end
        if (col_kind == SLOT_WALK_READ) begin
          if (victim_bulk) begin
            free_way <= path_way[step];
            free_row <= path_row[step];
            free_bank <= path_bank[step];
            last_step <= step - 2'd1;
            move_step <= step - 2'd1;
          end
        end
      end
      WALK_PROBE_VICTIM: begin
        if (grant) begin
          victim_usable <= ~held_other;
        end
      end
      WALK_WAIT_PROBE: begin
        if (col_kind == SLOT_WALK_PROBE) begin
          free_way <= probe_way;
          free_row <= victim_rows[probe_way];
          free_bank <= probe_bank;
          last_step <= step;
          move_step <= step;
          current_usable <= victim_usable;
          if (!probe_found) begin
            step <= step + 2'd1;
          end
        end
      end
      WALK_MOVE: begin
        if (grant) begin
          move_step <= move_step - 2'd1;
        end
      end
      default: begin
      end
    endcase
  end

  // Destination of the session read by a move
  logic [1:0] move_index;

  assign move_index = col_aux[1:0];

  always_comb begin
    move_ways = '0;
    if (move_index == last_step) begin
      move_ways[free_way] = 1'b1;
      move_row = free_row;
      move_bank = free_bank;
    end else begin
      move_ways[path_way[move_index + 2'd1]] = 1'b1;
      move_row = path_row[move_index + 2'd1];
      move_bank = path_bank[move_index + 2'd1];
    end
  end

  assign move_new_generation = path_new_generation[move_index];
  assign slot_row = path_row[step];
  assign head_word = insert_word;
  assign head_tag = insert_tag;
  assign head_port = insert_port;
  assign first_way = path_way[0];
  assign first_row = path_row[0];
  assign first_bank = path_bank[0];

endmodule
