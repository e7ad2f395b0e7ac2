// Configuration registers, epoch counter, request counters and occupancy.
// Writes arrive from the ingress head at the edge where the write moves to E1,
// and their answer status is worked out here in the same cycle, with the empty
// table check taken from a register because such a write waits for an idle
// engine first. Reads are combinational on an address and are sampled by the
// decision stage.
module ste_config
  import ste_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    test_scan_en,
  input  logic                                    mbist_mode,

  // Write from the ingress head
  input  logic [7:0]                              head_address,
  input  logic [63:0]                             head_data,
  input  logic                                    write_valid,
  output logic                                    known,
  output logic                                    protected_write,
  output logic [2:0]                              write_status,

  // Read
  input  logic [7:0]                              read_address,
  output logic [63:0]                             read_data,

  // Register values
  output logic [WAYS-1:0][HASH_SECRET_BITS-1:0]   secret,
  output logic                                    aging_enable,
  output logic [15:0]                             timeout,
  output logic [15:0]                             scan_interval,
  output logic [15:0]                             sweep_interval,
  output logic [15:0]                             now,
  output logic [KEY_BITS-1:0]                     mask,
  output logic [15:0]                             nat_base,
  output logic [13:0]                             nat_first,
  output logic [13:0]                             nat_last,
  output logic                                    nat_restart,
  output logic                                    mbist_start,

  // Counter events
  input  logic                                    count_lookup,
  input  logic                                    count_hit,
  input  logic                                    count_insert,
  input  logic                                    count_delete,
  input  logic                                    count_event,
  input  logic                                    count_full,

  // Occupancy changes, one bit per way
  input  logic [WAYS-1:0]                         occupancy_increment,
  input  logic [WAYS-1:0]                         occupancy_decrement,
  output logic [WAYS-1:0][15:0]                   way_occupancy,

  // Status and read-only sources
  input  logic                                    init_busy,
  input  logic                                    sweep_running,
  input  logic                                    walk_busy,
  input  logic [14:0]                             nat_free_count,
  input  logic [63:0]                             mbist_status_word,
  input  logic [4:0][63:0]                        mbist_result_word
);

  localparam int OCCUPANCY_BITS = $clog2(ROWS * BANKS + 1);

  logic [15:0] occupancy;
  logic        table_empty;

  // Address decode
  function automatic logic address_known(input logic [7:0] address);
    address_known = address <= CFG_MASK_HI
                 || (address >= CFG_SECRET_BASE && address < CFG_SECRET_BASE + 8'(2 * WAYS))
                 || (address >= CFG_NAT_BASE && address <= CFG_NAT_FREE)
                 || (address >= CFG_COUNT_BASE && address <= CFG_COUNT_BASE + 8'd5)
                 || (address >= CFG_OCCUPANCY && address <= CFG_WAY_OCCUPANCY_BASE + 8'(WAYS - 1))
                 || (address >= CFG_MBIST_CONTROL && address <= CFG_MBIST_RESULT_BASE + 8'd4);
  endfunction

  logic secret_address;
  logic range_refused;
  logic writable;

  assign known = address_known(head_address);
  assign secret_address = head_address >= CFG_SECRET_BASE && head_address < CFG_SECRET_BASE + 8'(2 * WAYS);
  assign protected_write = secret_address || head_address == CFG_NAT_BASE || head_address == CFG_NAT_RANGE;
  assign range_refused = head_address == CFG_NAT_RANGE && head_data[13:0] > head_data[29:16];
  assign writable = (head_address >= CFG_CONTROL && head_address <= CFG_SWEEP_INTERVAL)
                 || head_address == CFG_MASK_LO || head_address == CFG_MASK_HI
                 || secret_address || head_address == CFG_NAT_BASE || head_address == CFG_NAT_RANGE;

  always_comb begin
    if (!known) begin
      write_status = ST_ERROR;
    end else if (mbist_mode) begin
      write_status = head_address == CFG_MBIST_CONTROL ? ST_OK : ST_REFUSED;
    end else if (!writable) begin
      write_status = ST_REFUSED;
    end else if (protected_write && (!table_empty || range_refused)) begin
      write_status = ST_REFUSED;
    end else begin
      write_status = ST_OK;
    end
  end

  // Hash secrets and the bulk-delete mask, one clock gate per half word, so that
  // the late write strobe reaches only the gates. Their enables are the write
  // status reduced for these addresses: the NAT range compare on the write
  // data can't refuse them, and left in, it was the gates' slowest input.
  // The small registers below use the same terms: protected_write_ok at the
  // NAT base and range, open_write_ok at the unprotected addresses.
  logic protected_write_ok;
  logic open_write_ok;

  assign protected_write_ok = write_valid && !mbist_mode && table_empty;
  assign open_write_ok = write_valid && !mbist_mode;

  for (genvar way = 0; way < WAYS; way++) begin : g_secret
    logic                         write_low;
    logic                         write_high;
    logic                         low_clock;
    logic                         high_clock;
    logic [63:0]                  low;
    logic [HASH_SECRET_BITS-65:0] high;

    assign write_low = protected_write_ok && head_address == CFG_SECRET_BASE + 8'(2 * way);
    assign write_high = protected_write_ok && head_address == CFG_SECRET_BASE + 8'(2 * way + 1);

    ste_clock_gate u_low_gate (
      .clk          (clk),
      .enable       (write_low || !rst_n),
      .test_scan_en (test_scan_en),
      .gclk         (low_clock)
    );

    ste_clock_gate u_high_gate (
      .clk          (clk),
      .enable       (write_high || !rst_n),
      .test_scan_en (test_scan_en),
      .gclk         (high_clock)
    );

    always_ff @(posedge low_clock) begin
      low <= rst_n ? head_data : default_secret(way)[63:0];
    end

    always_ff @(posedge high_clock) begin
      high <= rst_n ? head_data[HASH_SECRET_BITS-65:0] : default_secret(way)[HASH_SECRET_BITS-1:64];
    end

    assign secret[way] = {high, low};
  end

  logic                 write_mask_low;
  logic                 write_mask_high;
  logic                 mask_low_clock;
  logic                 mask_high_clock;
  logic [63:0]          mask_low;
  logic [KEY_BITS-65:0] mask_high;

  assign write_mask_low = open_write_ok && head_address == CFG_MASK_LO;
  assign write_mask_high = open_write_ok && head_address == CFG_MASK_HI;

  ste_clock_gate u_mask_low_gate (
    .clk          (clk),
    .enable       (write_mask_low || !rst_n),
    .test_scan_en (test_scan_en),
    .gclk         (mask_low_clock)
  );

  ste_clock_gate u_mask_high_gate (
    .clk          (clk),
    .enable       (write_mask_high || !rst_n),
    .test_scan_en (test_scan_en),
    .gclk         (mask_high_clock)
  );

  always_ff @(posedge mask_low_clock) begin
    mask_low <= rst_n ? head_data : '0;
  end

  always_ff @(posedge mask_high_clock) begin
    mask_high <= rst_n ? head_data[KEY_BITS-65:0] : '0;
  end

  assign mask = {mask_high, mask_low};

  // Small registers
  logic [23:0] epoch_length;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aging_enable <= 1'b1;
      epoch_length <= DEFAULT_EPOCH;
      timeout <= DEFAULT_TIMEOUT;
      scan_interval <= DEFAULT_SCAN_INTERVAL;
      sweep_interval <= DEFAULT_SWEEP_INTERVAL;
      nat_base <= DEFAULT_NAT_BASE;
      nat_first <= '0;
      nat_last <= '1;
      nat_restart <= 1'b0;
      mbist_start <= 1'b0;
    end else begin
      nat_restart <= 1'b0;
      mbist_start <= 1'b0;
      // Each load enable is the write status reduced for its address, as for
      // the clock gates: only the NAT range register keeps the range compare
      case (head_address)
        CFG_CONTROL: if (open_write_ok) aging_enable <= head_data[0];
        CFG_EPOCH: if (open_write_ok) epoch_length <= head_data[23:0] < EPOCH_MIN ? EPOCH_MIN : head_data[23:0];
        CFG_TIMEOUT: if (open_write_ok) timeout <= head_data[15:0];
        CFG_SCAN_INTERVAL: if (open_write_ok) scan_interval <= head_data[15:0];
        CFG_SWEEP_INTERVAL: if (open_write_ok) sweep_interval <= head_data[15:0] == '0 ? 16'd1 : head_data[15:0];
        CFG_NAT_BASE: if (protected_write_ok) begin
          nat_base <= head_data[15:0];
          nat_restart <= 1'b1;
        end
        CFG_NAT_RANGE: if (protected_write_ok && !range_refused) begin
          nat_first <= head_data[13:0];
          nat_last <= head_data[29:16];
          nat_restart <= 1'b1;
        end
        CFG_MBIST_CONTROL: if (write_valid && mbist_mode) mbist_start <= head_data[0];
        default: begin
        end
      endcase
    end
  end

  // Epoch counter
  logic [23:0] epoch_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch_count <= '0;
      now <= '0;
    end else if (epoch_count >= epoch_length - 24'd1) begin
      epoch_count <= '0;
      now <= now + 16'd1;
    end else begin
      epoch_count <= epoch_count + 24'd1;
    end
  end

  // Request counters. The strobes are registered first, because the event
  // strobe arrives late from evt_ready and a 32-bit carry chain follows it.
  logic [5:0]       count_strobe;
  logic [5:0][31:0] counter;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_strobe <= '0;
    end else begin
      count_strobe <= {count_full, count_event, count_delete, count_insert, count_hit, count_lookup};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counter <= '0;
    end else begin
      for (int index = 0; index < 6; index++) begin
        if (count_strobe[index]) begin
          counter[index] <= counter[index] + 32'd1;
        end
      end
    end
  end

  // Occupancy
  logic [WAYS-1:0][OCCUPANCY_BITS-1:0] way_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      way_count <= '0;
    end else begin
      for (int way = 0; way < WAYS; way++) begin
        if (occupancy_increment[way] && !occupancy_decrement[way]) begin
          way_count[way] <= way_count[way] + OCCUPANCY_BITS'(1);
        end else if (occupancy_decrement[way] && !occupancy_increment[way]) begin
          way_count[way] <= way_count[way] - OCCUPANCY_BITS'(1);
        end
      end
    end
  end

  always_comb begin
    occupancy = '0;
    for (int way = 0; way < WAYS; way++) begin
      way_occupancy[way] = 16'(way_count[way]);
      occupancy = occupancy + way_occupancy[way];
    end
  end

  // One cycle late, which a protected write allows for by waiting two idle cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_empty <= 1'b1;
    end else begin
      table_empty <= way_count == '0;
    end
  end

  // Read mux
  always_comb begin
    read_data = '0;
    case (read_address)
      CFG_ID: read_data = {32'd0, 8'(BANKS), ID_VERSION, ID_CODE};
      CFG_STATUS: read_data = {60'd0, mbist_mode, walk_busy, sweep_running, init_busy};
      CFG_CONTROL: read_data = {63'd0, aging_enable};
      CFG_EPOCH: read_data = {40'd0, epoch_length};
      CFG_TIMEOUT: read_data = {48'd0, timeout};
      CFG_SCAN_INTERVAL: read_data = {48'd0, scan_interval};
      CFG_SWEEP_INTERVAL: read_data = {48'd0, sweep_interval};
      CFG_NOW: read_data = {48'd0, now};
      CFG_MASK_LO: read_data = mask[63:0];
      CFG_MASK_HI: read_data = {16'd0, mask[KEY_BITS-1:64]};
      CFG_NAT_BASE: read_data = {48'd0, nat_base};
      CFG_NAT_RANGE: read_data = {34'd0, nat_last, 2'd0, nat_first};
      CFG_NAT_FREE: read_data = {49'd0, nat_free_count};
      CFG_OCCUPANCY: read_data = {48'd0, occupancy};
      CFG_MBIST_STATUS: read_data = mbist_status_word;
      default: begin
        if (read_address >= CFG_SECRET_BASE && read_address < CFG_SECRET_BASE + 8'(2 * WAYS)) begin
          if (read_address[0]) begin
            read_data = 64'(secret[read_address[2:1]][HASH_SECRET_BITS-1:64]);
          end else begin
            read_data = secret[read_address[2:1]][63:0];
          end
        end else if (read_address >= CFG_COUNT_BASE && read_address <= CFG_COUNT_BASE + 8'd5) begin
          read_data = {32'd0, counter[read_address[2:0]]};
        end else if (read_address >= CFG_WAY_OCCUPANCY_BASE && read_address <= CFG_WAY_OCCUPANCY_BASE + 8'(WAYS - 1)) begin
          read_data = {48'd0, way_occupancy[read_address - CFG_WAY_OCCUPANCY_BASE]};
        end else if (read_address >= CFG_MBIST_RESULT_BASE && read_address <= CFG_MBIST_RESULT_BASE + 8'd4) begin
          read_data = mbist_result_word[read_address - CFG_MBIST_RESULT_BASE];
        end
      end
    endcase
  end

endmodule
