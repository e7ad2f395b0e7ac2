// Session table engine: spine logic and the four way partitions
module ste
  import ste_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // Request channel
  input  logic                 req_valid,
  output logic                 req_ready,
  input  logic [REQ_BITS-1:0]  req_data,

  // Response channel
  output logic                 rsp_valid,
  input  logic                 rsp_ready,
  output logic [RSP_BITS-1:0]  rsp_data,

  // Event channel
  output logic                 evt_valid,
  input  logic                 evt_ready,
  output logic [EVT_BITS-1:0]  evt_data,

  // Test
  input  logic                 test_scan_en,
  input  logic                 test_mbist_mode,
  input  logic [39:0]          test_scan_in,
  output logic [39:0]          test_scan_out
);

  // Reset registers, one for the spine and one per way
  logic            reset_n;
  logic [WAYS-1:0] way_reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  for (genvar way = 0; way < WAYS; way++) begin : g_way_reset
    always_ff @(posedge clk) begin
      way_reset_n[way] <= reset_n;
    end
  end

  // Ingress and E1 request register
  logic                      head_valid;
  logic [KEY_BITS-1:0]       head_key;
  logic [7:0]                head_address;
  logic                      head_hold;
  logic                      head_move;
  logic                      head_config_write;
  logic                      config_known;
  logic                      config_protected;
  logic [2:0]                config_write_status;
  logic                      stage_valid;
  logic [3:0]                stage_opcode;
  logic [TAG_BITS-1:0]       stage_tag;
  logic [KEY_BITS-1:0]       stage_key;
  logic [OPERAND_NAT_BIT:0]  stage_operand;
  logic                      stage_answer;
  logic                      stage_config;
  logic [2:0]                stage_status;
  logic                      stage_pop;
  logic                      ingress_ready;
  logic                      rsp_done;
  logic                      init_busy;

  ste_ingress u_ingress (
    .clk                 (clk),
    .rst_n               (reset_n),
    .init_busy           (init_busy),
    .mbist_mode          (test_mbist_mode),
    .test_scan_en        (test_scan_en),
    .req_valid           (req_valid),
    .req_ready           (ingress_ready),
    .req_data            (req_data),
    .head_valid          (head_valid),
    .head_key            (head_key),
    .head_address        (head_address),
    .head_hold           (head_hold),
    .head_move           (head_move),
    .head_config_write   (head_config_write),
    .config_known        (config_known),
    .config_write_status (config_write_status),
    .stage_valid         (stage_valid),
    .stage_opcode        (stage_opcode),
    .stage_tag           (stage_tag),
    .stage_key           (stage_key),
    .stage_operand       (stage_operand),
    .stage_answer        (stage_answer),
    .stage_config        (stage_config),
    .stage_status        (stage_status),
    .stage_pop           (stage_pop)
  );

  // The registered reset also closes the port in the cycle after rst_n is first seen low
  assign req_ready = ingress_ready & reset_n;

  // Hash of the request key into the E1 rows, and of a walk victim's key
  logic [WAYS-1:0][HASH_SECRET_BITS-1:0] secret;
  logic [WAYS-1:0][ROW_BITS-1:0]         stage_rows;
  logic                                  victim_hash;
  logic [KEY_BITS-1:0]                   col_key;
  logic [WAYS-1:0][ROW_BITS-1:0]         hash_walk_rows;

  ste_hash u_hash (
    .clk          (clk),
    .enable       (head_move),
    .key          (head_key),
    .secret       (secret),
    .rows         (stage_rows),
    .walk_select  (victim_hash),
    .walk_key     (col_key),
    .walk_rows    (hash_walk_rows)
  );

  // Config writes wait at the head while an earlier config access has not read
  // back its register, and writes that move sessions wait for an idle engine
  logic config_in_flight;
  logic slots_in_flight;
  logic walk_busy;
  logic scan_step_busy;
  logic scan_step_due;
  logic engine_idle;

  logic scan_pause;

  // A protected write waits for two idle cycles, because the empty table check
  // reads a registered copy of the occupancy. The head also waits in a cycle
  // when the walk hashes a victim.
  logic engine_idle_q;

  assign engine_idle = !stage_valid && !slots_in_flight && !walk_busy && !scan_step_busy;

  always_ff @(posedge clk) begin
    engine_idle_q <= engine_idle;
  end

  assign head_hold = victim_hash
                  || (head_config_write
                      && ((stage_valid && stage_config) || config_in_flight
                          || (config_protected && !(engine_idle && engine_idle_q))));

  // The scanner starts no step while such a write waits, or a short scan
  // interval would keep the engine busy for ever
  assign scan_pause = head_valid && head_config_write && config_protected;

  // A config write moves only into an empty E1 register, so its strobe is
  // written without the issue decision that head_move also carries
  logic config_write_move;

  assign config_write_move = head_valid && head_config_write && !head_hold && !stage_valid;

  // Configuration
  logic                  aging_enable;
  logic [15:0]           timeout;
  logic [15:0]           scan_interval;
  logic [15:0]           sweep_interval;
  logic [15:0]           now;
  logic [KEY_BITS-1:0]   mask;
  logic [15:0]           nat_base;
  logic [13:0]           nat_first;
  logic [13:0]           nat_last;
  logic                  nat_restart;
  logic                  mbist_start;
  logic [7:0]            config_address;
  logic [63:0]           config_data;
  logic                  count_lookup;
  logic                  count_hit;
  logic                  count_insert;
  logic                  count_delete;
  logic                  count_full;
  logic                  evt_done;
  logic [WAYS-1:0]       occupancy_increment;
  logic [WAYS-1:0]       occupancy_decrement;
  logic [WAYS-1:0][15:0] way_occupancy;
  logic                  sweep_running;
  logic [14:0]           nat_free_count;
  logic [63:0]           mbist_status_word;
  logic [4:0][63:0]      mbist_result_word;

  ste_config u_config (
    .clk                 (clk),
    .rst_n               (reset_n),
    .test_scan_en        (test_scan_en),
    .mbist_mode          (test_mbist_mode),
    .head_address        (head_address),
    .head_data           (head_key[63:0]),
    .write_valid         (config_write_move),
    .known               (config_known),
    .protected_write     (config_protected),
    .write_status        (config_write_status),
    .read_address        (config_address),
    .read_data           (config_data),
    .secret              (secret),
    .aging_enable        (aging_enable),
    .timeout             (timeout),
    .scan_interval       (scan_interval),
    .sweep_interval      (sweep_interval),
    .now                 (now),
    .mask                (mask),
    .nat_base            (nat_base),
    .nat_first           (nat_first),
    .nat_last            (nat_last),
    .nat_restart         (nat_restart),
    .mbist_start         (mbist_start),
    .count_lookup        (count_lookup),
    .count_hit           (count_hit),
    .count_insert        (count_insert),
    .count_delete        (count_delete),
    .count_event         (evt_done),
    .count_full          (count_full),
    .occupancy_increment (occupancy_increment),
    .occupancy_decrement (occupancy_decrement),
    .way_occupancy       (way_occupancy),
    .init_busy           (init_busy),
    .sweep_running       (sweep_running),
    .walk_busy           (walk_busy),
    .nat_free_count      (nat_free_count),
    .mbist_status_word   (mbist_status_word),
    .mbist_result_word   (mbist_result_word)
  );

  // Lock table
  logic                           write_stall;
  logic                           lookup_stall;
  logic                           entry_free;
  logic [ENTRY_BITS-1:0]          free_entry;
  logic [1:0]                     scan_way;
  logic [ROW_BITS-1:0]            scan_row;
  logic [1:0]                     scan_start_way;
  logic [ROW_BITS-1:0]            scan_start_row;
  logic                           scan_held;
  logic [WAYS-1:0][ROW_BITS-1:0]  victim_rows;
  logic [ENTRY_BITS-1:0]          owner_entry;
  logic [ENTRY_BITS-1:0]          current_entry;
  logic [WAYS-1:0]                walk_held_other;
  logic                           alloc_valid;
  logic [WAYS-1:0][ROW_BITS-1:0]  alloc_rows;
  logic [WAYS-1:0]                alloc_held;
  logic                           walk_alloc_valid;
  logic [1:0]                     lock_slot;
  logic [ALL_ENTRIES-1:0]         release_mask;
  logic [ENTRY_BITS-1:0]          insert_entry;
  logic [WAYS-1:0][ROW_BITS-1:0]  insert_rows;
  logic [WAYS-1:0][ROW_BITS-1:0]  current_rows;

  ste_hazard u_hazard (
    .clk              (clk),
    .rst_n            (reset_n),
    .request_rows     (stage_rows),
    .write_stall      (write_stall),
    .lookup_stall     (lookup_stall),
    .entry_free       (entry_free),
    .free_entry       (free_entry),
    .scan_way         (scan_start_way),
    .scan_row         (scan_start_row),
    .scan_held        (scan_held),
    .walk_owner       (owner_entry),
    .walk_held_other  (walk_held_other),
    .walk_victim_rows (victim_rows),
    .walk_load        (victim_hash),
    .walk_rows        (hash_walk_rows),
    .alloc_valid      (alloc_valid),
    .alloc_rows       (alloc_rows),
    .alloc_held       (alloc_held),
    .walk_alloc_valid (walk_alloc_valid),
    .walk_alloc_slot  (lock_slot),
    .release_mask     (release_mask),
    .read_entry_a     (insert_entry),
    .read_rows_a      (insert_rows),
    .read_entry_b     (current_entry),
    .read_rows_b      (current_rows)
  );

  // Event and NAT state seen by the issue stage
  logic [4:0]   event_space;
  logic [4:0]   issue_reserve;
  logic         walk_place_free;
  logic         evt_push_walk;
  logic [4:0]   scan_release;
  logic         collect_release;
  logic         nat_busy;
  logic         nat_alloc_valid;
  logic [13:0]  nat_alloc_index;
  logic         nat_alloc_pop;
  logic         nat_exhausted;
  logic         nat_free_low;
  logic         nat_free_valid;
  logic [13:0]  nat_free_index;

  // Commands offered to the issue stage
  logic                           direct_valid;
  logic [2:0]                     direct_op;
  logic [WAYS-1:0]                direct_ways;
  logic [WAYS-1:0][ROW_BITS-1:0]  direct_rows;
  logic [BANK_BITS-1:0]           direct_bank;
  logic [BANKS-1:0]               direct_key_we;
  logic [KEY_BITS-1:0]            direct_key;
  logic [2:0]                     direct_flags;
  logic [RESULT_BITS-1:0]         direct_result;
  logic [3:0]                     direct_kind;
  logic [INSERT_AUX_BITS-1:0]     direct_aux;
  logic [ENTRY_BITS-1:0]          direct_entry;
  logic                           direct_generation;
  logic                           walk_ready;
  logic                           walk_waiting;
  logic                           walk_sequence_busy;
  logic                           walk_cmd_valid;
  logic                           walk_cmd_start;
  logic [2:0]                     walk_cmd_op;
  logic [WAYS-1:0]                walk_cmd_ways;
  logic [WAYS-1:0][ROW_BITS-1:0]  walk_cmd_rows;
  logic [BANK_BITS-1:0]           walk_cmd_bank;
  logic [KEY_BITS-1:0]            walk_cmd_key;
  logic [2:0]                     walk_cmd_flags;
  logic [RESULT_BITS-1:0]         walk_cmd_result;
  logic [3:0]                     walk_cmd_kind;
  logic                           walk_grant;
  logic                           scan_cmd_valid;
  logic                           scan_cmd_start;
  logic [2:0]                     scan_cmd_op;
  logic [WAYS-1:0]                scan_cmd_ways;
  logic [BANK_BITS-1:0]           scan_cmd_bank;
  logic [BANKS-1:0]               scan_cmd_key_we;
  logic [RESULT_BITS-1:0]         scan_cmd_result;
  logic [3:0]                     scan_cmd_kind;
  logic                           scan_grant;
  logic                           generation;
  logic                           collect_insert_done;
  logic                           walk_insert_done;
  logic                           bulk_start;

  // Spine command register and slot
  logic [WAYS-1:0]                cmd_valid;
  logic [2:0]                     cmd_op;
  logic [WAYS-1:0][ROW_BITS-1:0]  cmd_row;
  logic [WAYS-1:0][BANKS-1:0]     cmd_key_ce;
  logic [WAYS-1:0][BANKS-1:0]     cmd_key_we;
  logic [BANK_BITS-1:0]           cmd_bank;
  logic [KEY_BITS-1:0]            cmd_key;
  logic [2:0]                     cmd_flags;
  logic [RESULT_BITS-1:0]         cmd_result;
  logic                           slot_active;
  logic [3:0]                     slot_kind;
  logic [INSERT_AUX_BITS-1:0]     slot_aux;
  logic [ENTRY_BITS-1:0]          slot_entry;
  logic                           slot_generation;

  ste_issue u_issue (
    .clk                 (clk),
    .rst_n               (reset_n),
    .direct_valid        (direct_valid),
    .direct_op           (direct_op),
    .direct_ways         (direct_ways),
    .direct_rows         (direct_rows),
    .direct_bank         (direct_bank),
    .direct_key_we       (direct_key_we),
    .direct_key          (direct_key),
    .direct_flags        (direct_flags),
    .direct_result       (direct_result),
    .direct_kind         (direct_kind),
    .direct_aux          (direct_aux),
    .direct_entry        (direct_entry),
    .direct_generation   (direct_generation),
    .walk_valid          (walk_cmd_valid),
    .walk_start          (walk_cmd_start),
    .walk_op             (walk_cmd_op),
    .walk_ways           (walk_cmd_ways),
    .walk_rows           (walk_cmd_rows),
    .walk_bank           (walk_cmd_bank),
    .walk_key            (walk_cmd_key),
    .walk_flags          (walk_cmd_flags),
    .walk_result         (walk_cmd_result),
    .walk_kind           (walk_cmd_kind),
    .walk_grant          (walk_grant),
    .scan_valid          (scan_cmd_valid),
    .scan_start          (scan_cmd_start),
    .scan_op             (scan_cmd_op),
    .scan_ways           (scan_cmd_ways),
    .scan_row            (scan_row),
    .scan_start_way      (scan_start_way),
    .scan_start_row      (scan_start_row),
    .scan_bank           (scan_cmd_bank),
    .scan_key_we         (scan_cmd_key_we),
    .scan_result         (scan_cmd_result),
    .scan_kind           (scan_cmd_kind),
    .scan_grant          (scan_grant),
    .stage_valid         (stage_valid),
    .stage_opcode        (stage_opcode),
    .stage_tag           (stage_tag),
    .stage_key           (stage_key),
    .stage_operand       (stage_operand),
    .stage_answer        (stage_answer),
    .stage_config        (stage_config),
    .stage_status        (stage_status),
    .stage_rows          (stage_rows),
    .stage_pop           (stage_pop),
    .write_stall         (write_stall),
    .lookup_stall        (lookup_stall),
    .entry_free          (entry_free),
    .free_entry          (free_entry),
    .scan_held           (scan_held),
    .step_due            (scan_step_due),
    .alloc_valid         (alloc_valid),
    .alloc_rows          (alloc_rows),
    .alloc_held          (alloc_held),
    .walk_alloc_valid    (walk_alloc_valid),
    .event_space         (event_space),
    .issue_reserve       (issue_reserve),
    .nat_busy            (nat_busy),
    .nat_alloc_valid     (nat_alloc_valid),
    .nat_alloc_index     (nat_alloc_index),
    .nat_exhausted       (nat_exhausted),
    .nat_free_low        (nat_free_low),
    .nat_base            (nat_base),
    .nat_alloc_pop       (nat_alloc_pop),
    .rsp_done            (rsp_done),
    .mask                (mask),
    .generation          (generation),
    .sweep_running       (sweep_running),
    .collect_insert_done (collect_insert_done),
    .walk_insert_done    (walk_insert_done),
    .bulk_start          (bulk_start),
    .cmd_valid           (cmd_valid),
    .cmd_op              (cmd_op),
    .cmd_row             (cmd_row),
    .cmd_key_ce          (cmd_key_ce),
    .cmd_key_we          (cmd_key_we),
    .cmd_bank            (cmd_bank),
    .cmd_key             (cmd_key),
    .cmd_flags           (cmd_flags),
    .cmd_result          (cmd_result),
    .slot_active         (slot_active),
    .slot_kind           (slot_kind),
    .slot_aux            (slot_aux),
    .slot_entry          (slot_entry),
    .slot_generation     (slot_generation)
  );

  // Way partitions
  logic [WAYS-1:0]                    ret_valid;
  logic [WAYS-1:0]                    ret_hit;
  logic [WAYS-1:0][BANK_BITS-1:0]     ret_bank;
  logic [WAYS-1:0][BANKS-1:0]         ret_valid_vec;
  logic [WAYS-1:0][BANKS-1:0]         ret_aged_vec;
  logic [WAYS-1:0][BANKS-1:0]         ret_match_vec;
  logic [WAYS-1:0][BANKS-1:0]         ret_old_vec;
  logic [WAYS-1:0][KEY_BITS-1:0]      ret_key;
  logic [WAYS-1:0][2:0]               ret_flags;
  logic [WAYS-1:0][RESULT_BITS-1:0]   ret_result;
  logic [4:0]                         bist_start;
  logic [4:0]                         bist_done;
  logic [4:0]                         bist_fail;
  logic [4:0][3:0]                    bist_fail_macro;
  logic [4:0][ROW_BITS-1:0]           bist_fail_addr;

  ste_way u_way0 (
    .clk             (clk),
    .rst_n           (way_reset_n[0]),
    .cmd_valid       (cmd_valid[0]),
    .cmd_op          (cmd_op),
    .cmd_row         (cmd_row[0]),
    .cmd_key_ce      (cmd_key_ce[0]),
    .cmd_key_we      (cmd_key_we[0]),
    .cmd_bank        (cmd_bank),
    .cmd_key         (cmd_key),
    .cmd_flags       (cmd_flags),
    .cmd_result      (cmd_result),
    .ret_valid       (ret_valid[0]),
    .ret_hit         (ret_hit[0]),
    .ret_bank        (ret_bank[0]),
    .ret_valid_vec   (ret_valid_vec[0]),
    .ret_aged_vec    (ret_aged_vec[0]),
    .ret_match_vec   (ret_match_vec[0]),
    .ret_old_vec     (ret_old_vec[0]),
    .ret_key         (ret_key[0]),
    .ret_flags       (ret_flags[0]),
    .ret_result      (ret_result[0]),
    .bist_start      (bist_start[0]),
    .bist_done       (bist_done[0]),
    .bist_fail       (bist_fail[0]),
    .bist_fail_macro (bist_fail_macro[0]),
    .bist_fail_addr  (bist_fail_addr[0]),
    .test_scan_en    (test_scan_en),
    .test_mbist_mode (test_mbist_mode),
    .test_scan_in    (test_scan_in[15:8]),
    .test_scan_out   (test_scan_out[15:8])
  );

  ste_way u_way1 (
    .clk             (clk),
    .rst_n           (way_reset_n[1]),
    .cmd_valid       (cmd_valid[1]),
    .cmd_op          (cmd_op),
    .cmd_row         (cmd_row[1]),
    .cmd_key_ce      (cmd_key_ce[1]),
    .cmd_key_we      (cmd_key_we[1]),
    .cmd_bank        (cmd_bank),
    .cmd_key         (cmd_key),
    .cmd_flags       (cmd_flags),
    .cmd_result      (cmd_result),
    .ret_valid       (ret_valid[1]),
    .ret_hit         (ret_hit[1]),
    .ret_bank        (ret_bank[1]),
    .ret_valid_vec   (ret_valid_vec[1]),
    .ret_aged_vec    (ret_aged_vec[1]),
    .ret_match_vec   (ret_match_vec[1]),
    .ret_old_vec     (ret_old_vec[1]),
    .ret_key         (ret_key[1]),
    .ret_flags       (ret_flags[1]),
    .ret_result      (ret_result[1]),
    .bist_start      (bist_start[1]),
    .bist_done       (bist_done[1]),
    .bist_fail       (bist_fail[1]),
    .bist_fail_macro (bist_fail_macro[1]),
    .bist_fail_addr  (bist_fail_addr[1]),
    .test_scan_en    (test_scan_en),
    .test_mbist_mode (test_mbist_mode),
    .test_scan_in    (test_scan_in[23:16]),
    .test_scan_out   (test_scan_out[23:16])
  );

  ste_way u_way2 (
    .clk             (clk),
    .rst_n           (way_reset_n[2]),
    .cmd_valid       (cmd_valid[2]),
    .cmd_op          (cmd_op),
    .cmd_row         (cmd_row[2]),
    .cmd_key_ce      (cmd_key_ce[2]),
    .cmd_key_we      (cmd_key_we[2]),
    .cmd_bank        (cmd_bank),
    .cmd_key         (cmd_key),
    .cmd_flags       (cmd_flags),
    .cmd_result      (cmd_result),
    .ret_valid       (ret_valid[2]),
    .ret_hit         (ret_hit[2]),
    .ret_bank        (ret_bank[2]),
    .ret_valid_vec   (ret_valid_vec[2]),
    .ret_aged_vec    (ret_aged_vec[2]),
    .ret_match_vec   (ret_match_vec[2]),
    .ret_old_vec     (ret_old_vec[2]),
    .ret_key         (ret_key[2]),
    .ret_flags       (ret_flags[2]),
    .ret_result      (ret_result[2]),
    .bist_start      (bist_start[2]),
    .bist_done       (bist_done[2]),
    .bist_fail       (bist_fail[2]),
    .bist_fail_macro (bist_fail_macro[2]),
    .bist_fail_addr  (bist_fail_addr[2]),
    .test_scan_en    (test_scan_en),
    .test_mbist_mode (test_mbist_mode),
    .test_scan_in    (test_scan_in[31:24]),
    .test_scan_out   (test_scan_out[31:24])
  );

  ste_way u_way3 (
    .clk             (clk),
    .rst_n           (way_reset_n[3]),
    .cmd_valid       (cmd_valid[3]),
    .cmd_op          (cmd_op),
    .cmd_row         (cmd_row[3]),
    .cmd_key_ce      (cmd_key_ce[3]),
    .cmd_key_we      (cmd_key_we[3]),
    .cmd_bank        (cmd_bank),
    .cmd_key         (cmd_key),
    .cmd_flags       (cmd_flags),
    .cmd_result      (cmd_result),
    .ret_valid       (ret_valid[3]),
    .ret_hit         (ret_hit[3]),
    .ret_bank        (ret_bank[3]),
    .ret_valid_vec   (ret_valid_vec[3]),
    .ret_aged_vec    (ret_aged_vec[3]),
    .ret_match_vec   (ret_match_vec[3]),
    .ret_old_vec     (ret_old_vec[3]),
    .ret_key         (ret_key[3]),
    .ret_flags       (ret_flags[3]),
    .ret_result      (ret_result[3]),
    .bist_start      (bist_start[3]),
    .bist_done       (bist_done[3]),
    .bist_fail       (bist_fail[3]),
    .bist_fail_macro (bist_fail_macro[3]),
    .bist_fail_addr  (bist_fail_addr[3]),
    .test_scan_en    (test_scan_en),
    .test_mbist_mode (test_mbist_mode),
    .test_scan_in    (test_scan_in[39:32]),
    .test_scan_out   (test_scan_out[39:32])
  );

  // The layout flow stitches the spine's own chains
  assign test_scan_out[7:0] = '0;

  // Collect and decide
  logic [3:0]                 col_kind;
  logic                       walk_read_return;
  logic [7:0]                 col_aux;
  logic [WAYS-1:0][BANKS-1:0] col_valid_vec;
  logic [BANKS-1:0]           col_aged;
  logic [BANKS-1:0]           col_match;
  logic [BANKS-1:0]           col_old;
  logic [BANKS-1:0]           col_target_valid;
  logic                       rsp_push;
  logic [RSP_BITS-1:0]        rsp_push_data;
  logic                       evt_push;
  logic [EVT_BITS-1:0]        evt_push_data;
  logic                       collect_release_valid;
  logic [ENTRY_BITS-1:0]      collect_release_entry;
  logic [WAYS-1:0]            move_ways;
  logic [ROW_BITS-1:0]        move_row;
  logic [BANK_BITS-1:0]       move_bank;
  logic                       move_new_generation;
  logic [ROW_BITS-1:0]        walk_slot_row;
  logic                       victim_bulk;
  logic [47:0]                walk_head_word;
  logic                       walk_head_port;
  logic [TAG_BITS-1:0]        walk_head_tag;
  logic [1:0]                 walk_first_way;
  logic [ROW_BITS-1:0]        walk_first_row;
  logic [BANK_BITS-1:0]       walk_first_bank;
  logic                       walk_enqueue;
  logic [TAG_BITS-1:0]        walk_enqueue_tag;
  logic [ENTRY_BITS-1:0]      walk_enqueue_entry;
  logic [KEY_BITS-1:0]        walk_enqueue_key;
  logic [47:0]                walk_enqueue_word;
  logic                       walk_enqueue_port;
  logic                       walk_enqueue_generation;
  logic [ROW_BITS-1:0]        step_row;
  logic                       step_generation;

  ste_collect u_collect (
    .clk                      (clk),
    .rst_n                    (reset_n),
    .slot_active              (slot_active),
    .slot_kind                (slot_kind),
    .slot_aux                 (slot_aux),
    .slot_entry               (slot_entry),
    .slot_generation          (slot_generation),
    .ret_valid                (ret_valid),
    .ret_hit                  (ret_hit),
    .ret_bank                 (ret_bank),
    .ret_valid_vec            (ret_valid_vec),
    .ret_aged_vec             (ret_aged_vec),
    .ret_match_vec            (ret_match_vec),
    .ret_old_vec              (ret_old_vec),
    .ret_key                  (ret_key),
    .ret_flags                (ret_flags),
    .ret_result               (ret_result),
    .config_address           (config_address),
    .config_data              (config_data),
    .now                      (now),
    .nat_base                 (nat_base),
    .way_occupancy            (way_occupancy),
    .generation               (generation),
    .scan_row                 (step_row),
    .scan_generation          (step_generation),
    .insert_entry             (insert_entry),
    .insert_rows              (insert_rows),
    .walk_move_ways           (move_ways),
    .walk_move_row            (move_row),
    .walk_move_bank           (move_bank),
    .walk_move_new_generation (move_new_generation),
    .walk_slot_row            (walk_slot_row),
    .walk_victim_bulk         (victim_bulk),
    .walk_word                (walk_head_word),
    .walk_word_port           (walk_head_port),
    .walk_tag                 (walk_head_tag),
    .walk_way                 (walk_first_way),
    .walk_row                 (walk_first_row),
    .walk_bank                (walk_first_bank),
    .col_kind                 (col_kind),
    .walk_read_return         (walk_read_return),
    .col_aux                  (col_aux),
    .col_valid_vec            (col_valid_vec),
    .col_aged                 (col_aged),
    .col_match                (col_match),
    .col_old                  (col_old),
    .col_target_valid         (col_target_valid),
    .col_key                  (col_key),
    .rsp_push                 (rsp_push),
    .rsp_push_data            (rsp_push_data),
    .evt_push                 (evt_push),
    .evt_push_data            (evt_push_data),
    .evt_push_walk            (evt_push_walk),
    .evt_release              (collect_release),
    .nat_free_valid           (nat_free_valid),
    .nat_free_index           (nat_free_index),
    .occupancy_increment      (occupancy_increment),
    .occupancy_decrement      (occupancy_decrement),
    .count_lookup             (count_lookup),
    .count_hit                (count_hit),
    .count_insert             (count_insert),
    .count_delete             (count_delete),
    .count_full               (count_full),
    .release_valid            (collect_release_valid),
    .release_entry            (collect_release_entry),
    .insert_done              (collect_insert_done),
    .direct_valid             (direct_valid),
    .direct_op                (direct_op),
    .direct_ways              (direct_ways),
    .direct_rows              (direct_rows),
    .direct_bank              (direct_bank),
    .direct_key_we            (direct_key_we),
    .direct_key               (direct_key),
    .direct_flags             (direct_flags),
    .direct_result            (direct_result),
    .direct_kind              (direct_kind),
    .direct_aux               (direct_aux),
    .direct_entry             (direct_entry),
    .direct_generation        (direct_generation),
    .walk_ready               (walk_ready),
    .walk_waiting             (walk_waiting),
    .walk_enqueue             (walk_enqueue),
    .walk_enqueue_tag         (walk_enqueue_tag),
    .walk_enqueue_entry       (walk_enqueue_entry),
    .walk_enqueue_key         (walk_enqueue_key),
    .walk_enqueue_word        (walk_enqueue_word),
    .walk_enqueue_port        (walk_enqueue_port),
    .walk_enqueue_generation  (walk_enqueue_generation),
    .config_in_flight         (config_in_flight),
    .slots_in_flight          (slots_in_flight)
  );

  // Displacement walk
  logic [ALL_ENTRIES-1:0] walk_release_mask;

  ste_displace u_displace (
    .clk                 (clk),
    .rst_n               (reset_n),
    .now                 (now),
    .timeout             (timeout),
    .aging_enable        (aging_enable),
    .sweep_running       (sweep_running),
    .generation          (generation),
    .enqueue             (walk_enqueue),
    .enqueue_tag         (walk_enqueue_tag),
    .enqueue_entry       (walk_enqueue_entry),
    .enqueue_key         (walk_enqueue_key),
    .enqueue_word        (walk_enqueue_word),
    .enqueue_port        (walk_enqueue_port),
    .enqueue_generation  (walk_enqueue_generation),
    .cmd_valid           (walk_cmd_valid),
    .cmd_start           (walk_cmd_start),
    .cmd_op              (walk_cmd_op),
    .cmd_ways            (walk_cmd_ways),
    .cmd_rows            (walk_cmd_rows),
    .cmd_bank            (walk_cmd_bank),
    .cmd_key             (walk_cmd_key),
    .cmd_flags           (walk_cmd_flags),
    .cmd_result          (walk_cmd_result),
    .cmd_kind            (walk_cmd_kind),
    .grant               (walk_grant),
    .owner_entry         (owner_entry),
    .current_entry       (current_entry),
    .current_rows        (current_rows),
    .victim_rows         (victim_rows),
    .victim_hash         (victim_hash),
    .lock_slot           (lock_slot),
    .held_other          (walk_held_other),
    .release_mask        (walk_release_mask),
    .insert_done         (walk_insert_done),
    .place_free          (walk_place_free),
    .col_kind            (col_kind),
    .walk_read_return    (walk_read_return),
    .col_aux             (col_aux),
    .col_valid_vec       (col_valid_vec),
    .col_target_valid    (col_target_valid),
    .col_match           (col_match),
    .col_old             (col_old),
    .move_ways           (move_ways),
    .move_row            (move_row),
    .move_bank           (move_bank),
    .move_new_generation (move_new_generation),
    .slot_row            (walk_slot_row),
    .victim_bulk         (victim_bulk),
    .head_word           (walk_head_word),
    .head_port           (walk_head_port),
    .head_tag            (walk_head_tag),
    .first_way           (walk_first_way),
    .first_row           (walk_first_row),
    .first_bank          (walk_first_bank),
    .ready               (walk_ready),
    .busy                (walk_sequence_busy)
  );

  assign walk_busy = walk_sequence_busy || walk_waiting;

  // Scanner and table clear
  logic                   scan_release_valid;
  logic [ENTRY_BITS-1:0]  scan_release_entry;

  ste_scan u_scan (
    .clk              (clk),
    .rst_n            (reset_n),
    .mbist_mode       (test_mbist_mode),
    .pause            (scan_pause),
    .aging_enable     (aging_enable),
    .timeout          (timeout),
    .scan_interval    (scan_interval),
    .sweep_interval   (sweep_interval),
    .now              (now),
    .cmd_valid        (scan_cmd_valid),
    .cmd_start        (scan_cmd_start),
    .cmd_op           (scan_cmd_op),
    .cmd_ways         (scan_cmd_ways),
    .cmd_way          (scan_way),
    .cmd_row          (scan_row),
    .cmd_bank         (scan_cmd_bank),
    .cmd_key_we       (scan_cmd_key_we),
    .cmd_result       (scan_cmd_result),
    .cmd_kind         (scan_cmd_kind),
    .start_way        (scan_start_way),
    .start_row        (scan_start_row),
    .grant            (scan_grant),
    .free_entry       (free_entry),
    .col_kind         (col_kind),
    .col_target_valid (col_target_valid),
    .col_aged         (col_aged),
    .col_match        (col_match),
    .col_old          (col_old),
    .bulk_start       (bulk_start),
    .init_busy        (init_busy),
    .step_busy        (scan_step_busy),
    .step_due         (scan_step_due),
    .sweep_running    (sweep_running),
    .generation       (generation),
    .step_row         (step_row),
    .step_generation  (step_generation),
    .release_count    (scan_release),
    .release_valid    (scan_release_valid),
    .release_entry    (scan_release_entry)
  );

  // Lock releases
  always_comb begin
    release_mask = walk_release_mask;
    if (collect_release_valid) begin
      release_mask[collect_release_entry] = 1'b1;
    end
    if (scan_release_valid) begin
      release_mask[scan_release_entry] = 1'b1;
    end
  end

  // NAT port allocator
  ste_nat u_nat (
    .clk             (clk),
    .rst_n           (reset_n),
    .range_first     (nat_first),
    .range_last      (nat_last),
    .restart         (nat_restart),
    .init_busy       (nat_busy),
    .free_count      (nat_free_count),
    .alloc_valid     (nat_alloc_valid),
    .alloc_index     (nat_alloc_index),
    .alloc_pop       (nat_alloc_pop),
    .exhausted       (nat_exhausted),
    .free_valid      (nat_free_valid),
    .free_index      (nat_free_index),
    .free_space      (),
    .free_low        (nat_free_low),
    .bist_start      (bist_start[4]),
    .bist_done       (bist_done[4]),
    .bist_fail       (bist_fail[4]),
    .bist_fail_macro (bist_fail_macro[4]),
    .bist_fail_addr  (bist_fail_addr[4]),
    .test_scan_en    (test_scan_en),
    .test_mbist_mode (test_mbist_mode)
  );

  // Event FIFO
  logic event_valid;

  ste_event u_event (
    .clk           (clk),
    .rst_n         (reset_n),
    .space         (event_space),
    .reserve_count (issue_reserve),
    .release_count (scan_release + 5'(collect_release)),
    .push_valid    (evt_push),
    .push_walk     (evt_push_walk),
    .push_data     (evt_push_data),
    .walk_free     (walk_place_free),
    .evt_valid     (event_valid),
    .evt_ready     (evt_ready & reset_n),
    .evt_data      (evt_data),
    .evt_done      (evt_done),
    .test_scan_en  (test_scan_en)
  );

  assign evt_valid = event_valid & reset_n;

  // Response FIFO
  logic response_valid;

  ste_response u_response (
    .clk          (clk),
    .rst_n        (reset_n),
    .push_valid   (rsp_push),
    .push_data    (rsp_push_data),
    .rsp_valid    (response_valid),
    .rsp_ready    (rsp_ready & reset_n),
    .rsp_data     (rsp_data),
    .rsp_done     (rsp_done),
    .test_scan_en (test_scan_en)
  );

  assign rsp_valid = response_valid & reset_n;

  // Memory BIST control
  ste_mbist_ctrl u_mbist_ctrl (
    .clk             (clk),
    .rst_n           (reset_n),
    .test_mbist_mode (test_mbist_mode),
    .start           (mbist_start),
    .bist_start      (bist_start),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .bist_fail_macro (bist_fail_macro),
    .bist_fail_addr  (bist_fail_addr),
    .status_word     (mbist_status_word),
    .result_word     (mbist_result_word)
  );

endmodule
