// Aging and bulk-delete scanner, and the table clear after reset.
// After reset every key SRAM row of every way is cleared, one row a cycle.
// Then one way-row is scanned per step: a step waits at issue for its event
// places and its lock, and SCANs the row. Only one step at a time can hold a
// full reservation of event places, and older steps that are still reading
// their removals fill the rest of the three-place step queue. Steps finish in
// order: the oldest READs each bank that leaves (then one CLEAR of them all)
// or that needs the new generation during a sweep (then a WRITE_KEY from the
// decision stage), and keeps its lock until its last READ has come back.
module ste_scan
  import ste_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        mbist_mode,
  input  logic                        pause,

  // Settings
  input  logic                        aging_enable,
  input  logic [15:0]                 timeout,
  input  logic [15:0]                 scan_interval,
  input  logic [15:0]                 sweep_interval,
  input  logic [15:0]                 now,

  // Command to the issue stage
  output logic                        cmd_valid,
  output logic                        cmd_start,
  output logic [2:0]                  cmd_op,
  output logic [WAYS-1:0]             cmd_ways,
  output logic [1:0]                  cmd_way,
  output logic [ROW_BITS-1:0]         cmd_row,
  output logic [BANK_BITS-1:0]        cmd_bank,
  output logic [BANKS-1:0]            cmd_key_we,
  output logic [RESULT_BITS-1:0]      cmd_result,
  output logic [3:0]                  cmd_kind,
  output logic [1:0]                  start_way,
  output logic [ROW_BITS-1:0]         start_row,
  input  logic                        grant,
  input  logic [ENTRY_BITS-1:0]       free_entry,

  // Returns
  input  logic [3:0]                  col_kind,
  input  logic [BANKS-1:0]            col_target_valid,
  input  logic [BANKS-1:0]            col_aged,
  input  logic [BANKS-1:0]            col_match,
  input  logic [BANKS-1:0]            col_old,

  // Bulk delete issued
  input  logic                        bulk_start,

  output logic                        init_busy,
  output logic                        step_busy,
  output logic                        step_due,
  output logic                        sweep_running,
  output logic                        generation,
  output logic [ROW_BITS-1:0]         step_row,
  output logic                        step_generation,
  output logic [4:0]                  release_count,
  output logic                        release_valid,
  output logic [ENTRY_BITS-1:0]       release_entry
);

  localparam int SLOTS = SCAN_STEPS_IN_FLIGHT;
  localparam int SLOT_BITS = $clog2(SLOTS);

  function automatic logic [SLOT_BITS-1:0] next_slot(input logic [SLOT_BITS-1:0] slot);
    next_slot = slot == SLOT_BITS'(SLOTS - 1) ? '0 : slot + SLOT_BITS'(1);
  endfunction

  typedef enum logic [1:0] {
    HEAD_WAIT,
    HEAD_COMMANDS,
    HEAD_DRAIN
  } head_state_t;

  // Steps in flight, oldest at the head
  logic [SLOTS-1:0][1:0]              slot_way;
  logic [SLOTS-1:0][ROW_BITS-1:0]     slot_row;
  logic [SLOTS-1:0][ENTRY_BITS-1:0]   slot_entry;
  logic [SLOTS-1:0]                   slot_sweep;
  logic [SLOTS-1:0]                   slot_generation;
  logic [SLOTS-1:0]                   slot_returned;
  logic [SLOTS-1:0][BANKS-1:0]        slot_remove;
  logic [SLOTS-1:0][BANKS-1:0]        slot_bulk;
  logic [SLOTS-1:0][BANKS-1:0]        slot_rewrite;
  logic [SLOT_BITS-1:0]               tail;
  logic [SLOT_BITS-1:0]               returning;
  logic [SLOT_BITS-1:0]               head;
  logic [SLOT_BITS:0]                 count;

  head_state_t           state;
  logic [ROW_BITS-1:0]   init_row;
  logic [1:0]            position_way;
  logic [ROW_BITS-1:0]   position_row;
  logic [15:0]           countdown;
  logic [$clog2(SWEEP_STEPS)-1:0] sweep_steps;
  logic [BANKS-1:0]      read_banks;
  logic [BANKS-1:0]      clear_banks;
  logic [BANK_BITS:0]    reads_pending;

  // Step start
  logic steps_enabled;
  logic step_owed;

  assign steps_enabled = !init_busy && !mbist_mode && !pause && (sweep_running || (aging_enable && scan_interval != '0));
  assign step_due = steps_enabled && (step_owed || countdown == '0) && count != (SLOT_BITS + 1)'(SLOTS);

  // Return of a SCAN
  logic              scan_return;
  logic [BANKS-1:0]  return_remove;
  logic [BANKS-1:0]  return_bulk;
  logic [BANKS-1:0]  return_rewrite;

  assign scan_return = col_kind == SLOT_SCAN;
  assign return_bulk = col_target_valid & col_match & {BANKS{slot_sweep[returning]}};
  assign return_remove = col_target_valid & (col_aged | return_bulk);
  assign return_rewrite = col_target_valid & col_old & {BANKS{slot_sweep[returning]}} & ~return_remove;

  always_comb begin
    release_count = '0;
    if (scan_return) begin
      release_count = 5'(BANKS);
      for (int bank = 0; bank < BANKS; bank++) begin
        release_count = release_count - 5'(return_remove[bank]);
      end
    end
  end

  // Next bank of the oldest step to read
  logic [BANK_BITS-1:0]       next_bank;
  logic [BANK_INDEX_BITS-1:0] next_index;

  always_comb begin
    next_bank = '0;
    for (int bank = BANKS - 1; bank >= 0; bank--) begin
      if (read_banks[bank]) begin
        next_bank = BANK_BITS'(bank);
      end
    end
  end

  assign next_index = next_bank[BANK_INDEX_BITS-1:0];

  // The way-row of the next step, for its lock check and lock entry
  assign start_way = position_way;
  assign start_row = position_row;

  // Command: table clear, then the oldest step's commands, then a new step.
  // A READ's details ride on its result word back to the decision stage.
  logic       head_commands;
  logic [7:0] cmd_aux;

  assign head_commands = state == HEAD_COMMANDS && (read_banks | clear_banks) != '0;

  always_comb begin
    cmd_valid = 1'b0;
    cmd_start = 1'b0;
    cmd_op = CMD_SCAN;
    cmd_way = position_way;
    cmd_row = position_row;
    cmd_bank = next_bank;
    cmd_key_we = '0;
    cmd_kind = SLOT_NONE;
    cmd_aux = {3'd0, slot_bulk[head][next_index], slot_remove[head][next_index], next_bank};
    cmd_result = '0;
    cmd_result[SCAN_NOW_LSB +: 16] = now;
    cmd_result[SCAN_TIMEOUT_LSB +: 16] = timeout;
    cmd_result[SCAN_AGING_BIT] = aging_enable;
    cmd_result[SCAN_SWEEP_BIT] = sweep_running;
    cmd_result[SCAN_OLD_GEN_BIT] = !generation;
    cmd_result[ECHO_AUX_LSB +: 8] = cmd_aux;
    if (init_busy) begin
      cmd_valid = 1'b1;
      cmd_op = CMD_CLEAR;
      cmd_row = init_row;
      cmd_key_we = '1;
    end else if (head_commands) begin
      cmd_valid = 1'b1;
      cmd_way = slot_way[head];
      cmd_row = slot_row[head];
      if (read_banks != '0) begin
        cmd_op = CMD_READ;
        cmd_kind = SLOT_SCAN_READ;
      end else begin
        cmd_op = CMD_CLEAR;
        cmd_key_we = clear_banks;
      end
    end else if (step_due) begin
      cmd_valid = 1'b1;
      cmd_start = 1'b1;
      cmd_kind = SLOT_SCAN;
    end
  end

  always_comb begin
    cmd_ways = '0;
    if (init_busy) begin
      cmd_ways = '1;
    end else begin
      cmd_ways[cmd_way] = 1'b1;
    end
  end

  // Init clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_busy <= 1'b1;
      init_row <= '0;
    end else if (init_busy && grant) begin
      init_row <= init_row + ROW_BITS'(1);
      if (init_row == ROW_BITS'(ROWS - 1)) begin
        init_busy <= 1'b0;
      end
    end
  end

  // Step queue
  logic step_granted;
  logic read_granted;
  logic read_returned;
  logic head_ready;
  logic head_flagged;
  logic step_end;

  assign step_granted = grant && !init_busy && !head_commands && step_due;
  assign read_granted = grant && head_commands && read_banks != '0;
  assign read_returned = col_kind == SLOT_SCAN_READ;
  assign head_ready = state == HEAD_WAIT && count != '0 && slot_returned[head];
  assign head_flagged = (slot_remove[head] | slot_rewrite[head]) != '0;
  // A clean step at the head ends in the cycle its SCAN comes back
  logic head_clean_return;

  assign head_clean_return = scan_return && state == HEAD_WAIT && count != '0 && returning == head
                          && (return_remove | return_rewrite) == '0;
  assign step_end = head_clean_return
                 || (head_ready && !head_flagged)
                 || (state == HEAD_DRAIN
                     && (reads_pending == '0 || (read_returned && reads_pending == (BANK_BITS + 1)'(1))));

  assign release_valid = step_end;
  assign release_entry = slot_entry[head];
  assign step_row = slot_row[head];
  assign step_generation = slot_generation[head];
  assign step_busy = count != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= '0;
      returning <= '0;
      head <= '0;
      count <= '0;
      slot_returned <= '0;
      state <= HEAD_WAIT;
      position_way <= '0;
      position_row <= '0;
      reads_pending <= '0;
    end else begin
      if (step_granted) begin
        tail <= next_slot(tail);
        slot_returned[tail] <= 1'b0;
        {position_row, position_way} <= {position_row, position_way} + (ROW_BITS + 2)'(1);
      end
      if (scan_return) begin
        returning <= next_slot(returning);
        slot_returned[returning] <= !head_clean_return;
      end
      if (step_end) begin
        head <= next_slot(head);
      end
      count <= count + (SLOT_BITS + 1)'(step_granted) - (SLOT_BITS + 1)'(step_end);
      reads_pending <= reads_pending + (BANK_BITS + 1)'(read_granted) - (BANK_BITS + 1)'(read_returned);
      case (state)
        HEAD_WAIT: begin
          if (head_ready && head_flagged) begin
            state <= HEAD_COMMANDS;
          end
        end
        HEAD_COMMANDS: begin
          if (read_banks == '0 && (clear_banks == '0 || grant)) begin
            state <= HEAD_DRAIN;
          end
        end
        HEAD_DRAIN: begin
          if (step_end) begin
            state <= HEAD_WAIT;
          end
        end
        default: begin
          state <= HEAD_WAIT;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (step_granted) begin
      slot_way[tail] <= position_way;
      slot_row[tail] <= position_row;
      slot_entry[tail] <= free_entry;
      slot_sweep[tail] <= sweep_running;
      slot_generation[tail] <= generation;
    end
    if (scan_return) begin
      slot_remove[returning] <= return_remove;
      slot_bulk[returning] <= return_bulk;
      slot_rewrite[returning] <= return_rewrite;
    end
    if (head_ready) begin
      read_banks <= slot_remove[head] | slot_rewrite[head];
      clear_banks <= slot_remove[head];
    end else if (read_granted) begin
      read_banks[next_index] <= 1'b0;
    end else if (grant && head_commands) begin
      clear_banks <= '0;
    end
  end

  // Step schedule. Steps come due every interval whether or not the last one
  // has started, so that a step held back by a stream of deletes does not
  // push every later step back. One due step is kept until it starts.
  logic [15:0] countdown_reload;
  logic        step_tick;

  assign countdown_reload = (sweep_running ? sweep_interval : scan_interval) - 16'd1;
  assign step_tick = steps_enabled && countdown == '0;

  always_ff @(posedge clk) begin
    if (!rst_n || bulk_start) begin
      countdown <= '0;
      step_owed <= 1'b0;
    end else begin
      if (step_tick) begin
        countdown <= countdown_reload;
      end else if (countdown != '0) begin
        countdown <= countdown - 16'd1;
      end
      step_owed <= (step_owed || step_tick) && !step_granted;
    end
  end

  // Sweep and generation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_running <= 1'b0;
      sweep_steps <= '0;
      generation <= 1'b0;
    end else if (bulk_start) begin
      sweep_running <= 1'b1;
      sweep_steps <= '0;
      generation <= !generation;
    end else if (step_end && slot_sweep[head] && sweep_running) begin
      sweep_steps <= sweep_steps + 1'b1;
      if (sweep_steps == $clog2(SWEEP_STEPS)'(SWEEP_STEPS - 1)) begin
        sweep_running <= 1'b0;
      end
    end
  end

endmodule
