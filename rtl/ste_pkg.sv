// Shared sizes, encodings and field positions of the session table engine
package ste_pkg;

  // Table size
  localparam int BANKS = 6;
  localparam int WAYS = 4;
  localparam int ROWS = 256;
  localparam int ROW_BITS = 8;
  localparam int BANK_BITS = 3;

  // Request channel
  localparam int REQ_BITS = 192;
  localparam int KEY_BITS = 112;
  localparam int TAG_BITS = 16;
  localparam int OPERAND_BITS = 60;
  localparam int REQ_OPCODE_MSB = 191;
  localparam int REQ_TAG_MSB = 187;
  localparam int REQ_KEY_MSB = 171;
  localparam int REQ_OPERAND_MSB = 59;

  // Request opcodes
  localparam logic [3:0] OP_LOOKUP = 4'd0;
  localparam logic [3:0] OP_INSERT = 4'd1;
  localparam logic [3:0] OP_DELETE = 4'd2;
  localparam logic [3:0] OP_BULK_DELETE = 4'd3;
  localparam logic [3:0] OP_CONFIG_READ = 4'd4;
  localparam logic [3:0] OP_CONFIG_WRITE = 4'd5;

  // Insert operand
  localparam int OPERAND_NAT_BIT = 48;

  // Response channel
  localparam int RSP_BITS = 96;
  localparam int RSP_TAG_MSB = 95;
  localparam int RSP_STATUS_MSB = 79;
  localparam int RSP_WAY_MSB = 76;
  localparam int RSP_ROW_MSB = 74;
  localparam int RSP_BANK_MSB = 66;

  // Response status
  localparam logic [2:0] ST_OK = 3'd0;
  localparam logic [2:0] ST_MISS = 3'd1;
  localparam logic [2:0] ST_EXISTS = 3'd2;
  localparam logic [2:0] ST_FULL = 3'd3;
  localparam logic [2:0] ST_NO_PORT = 3'd4;
  localparam logic [2:0] ST_BUSY = 3'd5;
  localparam logic [2:0] ST_REFUSED = 3'd6;
  localparam logic [2:0] ST_ERROR = 3'd7;

  // Event channel
  localparam int EVT_BITS = 128;
  localparam logic [1:0] EVT_AGED = 2'd1;
  localparam logic [1:0] EVT_BULK = 2'd2;
  localparam logic [1:0] EVT_DELETED = 2'd3;

  // Key SRAM word
  localparam int KEY_WORD_BITS = 128;
  localparam int KW_VALID = 112;
  localparam int KW_PORT_OWNED = 113;
  localparam int KW_GENERATION = 114;

  // Result SRAM word: translation[39:0] (port in 15:0), state[47:40], stamp[63:48]
  localparam int RESULT_BITS = 64;
  localparam int RW_STATE_LSB = 40;
  localparam int RW_STAMP_LSB = 48;

  // Way commands
  localparam logic [2:0] CMD_PROBE = 3'd0;
  localparam logic [2:0] CMD_TOUCH = 3'd1;
  localparam logic [2:0] CMD_WRITE = 3'd2;
  localparam logic [2:0] CMD_CLEAR = 3'd3;
  localparam logic [2:0] CMD_READ = 3'd4;
  localparam logic [2:0] CMD_SCAN = 3'd5;
  localparam logic [2:0] CMD_LOAD_MASK = 3'd6;
  localparam logic [2:0] CMD_WRITE_KEY = 3'd7;

  // SCAN operand on cmd_result
  localparam int SCAN_NOW_LSB = 0;
  localparam int SCAN_TIMEOUT_LSB = 16;
  localparam int SCAN_AGING_BIT = 32;
  localparam int SCAN_SWEEP_BIT = 33;
  localparam int SCAN_OLD_GEN_BIT = 34;

  // Configuration registers
  localparam logic [7:0] CFG_ID = 8'h00;
  localparam logic [7:0] CFG_STATUS = 8'h01;
  localparam logic [7:0] CFG_CONTROL = 8'h02;
  localparam logic [7:0] CFG_EPOCH = 8'h03;
  localparam logic [7:0] CFG_TIMEOUT = 8'h04;
  localparam logic [7:0] CFG_SCAN_INTERVAL = 8'h05;
  localparam logic [7:0] CFG_SWEEP_INTERVAL = 8'h06;
  localparam logic [7:0] CFG_NOW = 8'h07;
  localparam logic [7:0] CFG_MASK_LO = 8'h08;
  localparam logic [7:0] CFG_MASK_HI = 8'h09;
  localparam logic [7:0] CFG_SECRET_BASE = 8'h10;
  localparam logic [7:0] CFG_NAT_BASE = 8'h20;
  localparam logic [7:0] CFG_NAT_RANGE = 8'h21;
  localparam logic [7:0] CFG_NAT_FREE = 8'h22;
  localparam logic [7:0] CFG_COUNT_BASE = 8'h30;
  localparam logic [7:0] CFG_OCCUPANCY = 8'h38;
  localparam logic [7:0] CFG_WAY_OCCUPANCY_BASE = 8'h39;
  localparam logic [7:0] CFG_MBIST_CONTROL = 8'h40;
  localparam logic [7:0] CFG_MBIST_STATUS = 8'h41;
  localparam logic [7:0] CFG_MBIST_RESULT_BASE = 8'h42;

  // Defaults
  localparam logic [23:0] DEFAULT_EPOCH = 24'h100000;
  localparam logic [15:0] DEFAULT_TIMEOUT = 16'd1024;
  localparam logic [15:0] DEFAULT_SCAN_INTERVAL = 16'd32;
  localparam logic [15:0] DEFAULT_SWEEP_INTERVAL = 16'd4;
  localparam logic [15:0] DEFAULT_NAT_BASE = 16'hC000;
  function automatic logic [118:0] default_secret(input int way);
    case (way)
      0: return 119'h3a_6f1c_9b2e_d457_08c3_f1a9_62d5_7e14;
      1: return 119'h51_c8e3_27f0_9ad6_4b1e_85c7_3f20_d96a;
      2: return 119'h2d_94b7_e06a_3c15_f8d2_7a49_b1e6_053c;
      default: return 119'h6c_0e5a_d3b8_4f71_29c6_e0b4_5d83_a71f;
    endcase
  endfunction

  // Engine limits
  localparam int LOCK_ENTRIES = 16;
  localparam int WALK_LOCK_ENTRIES = 4;
  localparam int WALK_STEPS = 4;
  localparam int INSERT_LIMIT = 4;
  localparam int RESET_CYCLES = 16;

  // Spine slot kinds, carried from issue to the decision stage
  localparam logic [3:0] SLOT_NONE = 4'd0;
  localparam logic [3:0] SLOT_LOOKUP = 4'd1;
  localparam logic [3:0] SLOT_INSERT = 4'd2;
  localparam logic [3:0] SLOT_DELETE = 4'd3;
  localparam logic [3:0] SLOT_ANSWER = 4'd4;
  localparam logic [3:0] SLOT_CONFIG = 4'd5;
  localparam logic [3:0] SLOT_SCAN = 4'd6;
  localparam logic [3:0] SLOT_SCAN_READ = 4'd7;
  localparam logic [3:0] SLOT_WALK_SCAN = 4'd8;
  localparam logic [3:0] SLOT_WALK_READ = 4'd9;
  localparam logic [3:0] SLOT_WALK_PROBE = 4'd10;
  localparam logic [3:0] SLOT_WALK_MOVE = 4'd11;
  localparam logic [3:0] SLOT_WALK_DONE = 4'd12;
  localparam logic [3:0] SLOT_WALK_FULL = 4'd13;

  // Slot details on the command's result word, returned unchanged by every way
  // that does not return a stored word: tag of a request, aux of an internal
  // command or the config address, and the answer status
  localparam int ECHO_TAG_LSB = 48;
  localparam int ECHO_AUX_LSB = 40;
  localparam int ECHO_STATUS_LSB = 32;

  // Insert details beside the way pipeline: NAT port, waiting for the walk, ticket
  localparam int INSERT_AUX_BITS = 4;

  // Scan read slot: aux[2:0] bank, aux[3] remove, aux[4] bulk match
  localparam int SCAN_AUX_REMOVE = 3;
  localparam int SCAN_AUX_BULK = 4;

  // Key word flags on cmd_flags and ret_flags: valid, port_owned, generation
  localparam int FLAG_VALID = 0;
  localparam int FLAG_PORT_OWNED = 1;
  localparam int FLAG_GENERATION = 2;

  // Spine sizes
  localparam int HASH_SECRET_BITS = KEY_BITS + ROW_BITS - 1;
  localparam int ALL_ENTRIES = LOCK_ENTRIES + WALK_LOCK_ENTRIES;
  localparam int ENTRY_BITS = 5;
  localparam int CREDIT_BITS = 4;
  localparam int SWEEP_STEPS = WAYS * ROWS;
  localparam int BANK_INDEX_BITS = $clog2(BANKS);

  // Starting commands wait while fewer NAT free places remain than the
  // port returns that in-flight work can still make: one per event place
  // and one per insert between issue and its final write
  localparam int NAT_FREE_RESERVE = 11;

  // Register values
  localparam logic [15:0] ID_CODE = 16'h5354;
  localparam logic [7:0] ID_VERSION = 8'd1;
  localparam logic [23:0] EPOCH_MIN = 24'd16;

  // Storage sized in the plan: response places for the 11-cycle loop from
  // issue to transfer (one request per cycle), one scan step and a delete of event places, and port
  // returns
  localparam int RESPONSE_PLACES = 11;
  localparam int EVENT_PLACES = 7;
  localparam int NAT_RETURN_PLACES = 15;
  localparam int SCAN_STEPS_IN_FLIGHT = 3;

endpackage
