// Request skid buffer and the E1 request register.
// The port sees a registered ready backed by two buffer places, so the parser
// can stream one request a cycle. Response places are counted at issue, not
// here, because a request waiting in this buffer can still be held back.
// Requests that use no table slot get their answer status when they move to
// E1, which is where config writes take effect.
module ste_ingress
  import ste_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        init_busy,
  input  logic                        mbist_mode,
  input  logic                        test_scan_en,

  // Request channel
  input  logic                        req_valid,
  output logic                        req_ready,
  input  logic [REQ_BITS-1:0]         req_data,

  // Head of the buffer, seen by the config registers
  output logic                        head_valid,
  output logic [KEY_BITS-1:0]         head_key,
  output logic [7:0]                  head_address,
  input  logic                        head_hold,
  output logic                        head_move,
  output logic                        head_config_write,
  input  logic                        config_known,
  input  logic [2:0]                  config_write_status,

  // E1 request register
  output logic                        stage_valid,
  output logic [3:0]                  stage_opcode,
  output logic [TAG_BITS-1:0]         stage_tag,
  output logic [KEY_BITS-1:0]         stage_key,
  output logic [OPERAND_NAT_BIT:0]    stage_operand,
  output logic                        stage_answer,
  output logic                        stage_config,
  output logic [2:0]                  stage_status,
  input  logic                        stage_pop
);

  localparam int ENTRY_WIDTH = 4 + TAG_BITS + KEY_BITS + OPERAND_NAT_BIT + 1;

  logic [ENTRY_WIDTH-1:0] incoming;
  logic [ENTRY_WIDTH-1:0] head_entry;
  logic [ENTRY_WIDTH-1:0] skid_entry;
  logic                   skid_valid;
  logic                   ready_q;
  logic                   accept;
  logic [3:0]             head_opcode;
  logic                   head_valid_next;
  logic                   skid_valid_next;

  assign incoming = {req_data[REQ_OPCODE_MSB -: 4], req_data[REQ_TAG_MSB -: TAG_BITS],
                     req_data[REQ_KEY_MSB -: KEY_BITS], req_data[OPERAND_NAT_BIT:0]};

  assign req_ready = ready_q;
  assign accept = req_valid & ready_q;

  // Buffer places
  always_comb begin
    head_valid_next = head_valid;
    skid_valid_next = skid_valid;
    if (head_move) begin
      head_valid_next = skid_valid | accept;
      skid_valid_next = skid_valid & accept;
    end else if (accept) begin
      head_valid_next = 1'b1;
      skid_valid_next = head_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      skid_valid <= skid_valid_next;
    end
  end

  // The skid word loads on every accepted request. A request is accepted only
  // while the skid is empty (ready is registered from !skid_valid_next), so the
  // write never covers a word in use, and its clock gate sees only the early
  // accept. The head word and the E1 register load on head_move, which carries
  // the late issue decision: they use data enables, not clock gates. A gate's
  // enable must settle before the gate's own clock edge, which the tree puts
  // 190 ps ahead of the registers, and on the top's first tree that path missed
  // by 229 ps (runs/top_clock_tree.rst).
  logic head_load;
  logic skid_clock;

  // An empty head may load at any time; the skid is empty then too
  assign head_load = head_move || !head_valid;

  ste_clock_gate u_skid_gate (
    .clk          (clk),
    .enable       (accept),
    .test_scan_en (test_scan_en),
    .gclk         (skid_clock)
  );

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_entry <= skid_valid ? skid_entry : incoming;
    end
  end

  always_ff @(posedge skid_clock) begin
    skid_entry <= incoming;
  end

  // Ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= !skid_valid_next && !init_busy;
    end
  end

  // Head fields
  logic [TAG_BITS-1:0]      head_tag;
  logic [OPERAND_NAT_BIT:0] head_operand;

  assign {head_opcode, head_tag, head_key, head_operand} = head_entry;
  assign head_address = head_operand[7:0];
  assign head_config_write = head_opcode == OP_CONFIG_WRITE;
  // A config write moves only into an empty E1 register. Its register write then
  // does not wait for the E2 stall decision, which is the longest path here.
  assign head_move = head_valid && !head_hold && (!stage_valid || (stage_pop && !head_config_write));

  // Answer status of requests that use no table slot
  logic       head_answer;
  logic [2:0] head_status;

  always_comb begin
    head_answer = 1'b1;
    head_status = ST_ERROR;
    case (head_opcode)
      OP_LOOKUP, OP_INSERT, OP_DELETE, OP_BULK_DELETE: begin
        head_answer = mbist_mode;
      end
      OP_CONFIG_READ: begin
        head_status = config_known ? ST_OK : ST_ERROR;
      end
      OP_CONFIG_WRITE: begin
        head_status = config_write_status;
      end
      default: begin
      end
    endcase
  end

  // E1 register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else if (head_move) begin
      stage_valid <= 1'b1;
    end else if (stage_pop) begin
      stage_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (head_move) begin
      stage_opcode <= head_opcode;
      stage_tag <= head_tag;
      stage_key <= head_key;
      stage_operand <= head_operand;
      stage_answer <= head_answer;
      stage_config <= head_opcode == OP_CONFIG_READ || head_opcode == OP_CONFIG_WRITE;
      stage_status <= head_status;
    end
  end

endmodule
