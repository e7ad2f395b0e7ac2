// Lock table over in-flight bucket rows.
// Entries 0 to 15 belong to inserts, deletes and scan steps, entries 16 to 19
// to the displacement walk. Each entry keeps one row per way and a held bit per
// way. Every check compares its rows with all entries in the same cycle:
// write-class requests stall on any held row, lookups only on an entry whose
// four rows are all the same.
module ste_hazard
  import ste_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                test_scan_en,

  // Request check, rows from the hash register
  input  logic [WAYS-1:0][ROW_BITS-1:0]       request_rows,
  output logic                                write_stall,
  output logic                                lookup_stall,
  output logic                                entry_free,
  output logic [ENTRY_BITS-1:0]               free_entry,

  // Scan step check
  input  logic [1:0]                          scan_way,
  input  logic [ROW_BITS-1:0]                 scan_row,
  output logic                                scan_held,

  // Walk check: rows of the victim and the walking insert's own entry
  input  logic [WAYS-1:0][ROW_BITS-1:0]       walk_rows,
  input  logic [ENTRY_BITS-1:0]               walk_owner,
  output logic [WAYS-1:0]                     walk_held_other,

  // Request entry allocation, at free_entry
  input  logic                                alloc_valid,
  input  logic [WAYS-1:0][ROW_BITS-1:0]       alloc_rows,
  input  logic [WAYS-1:0]                     alloc_held,
  input  logic                                alloc_key,

  // Walk entry allocation with walk_rows
  input  logic                                walk_alloc_valid,
  input  logic [1:0]                          walk_alloc_slot,

  input  logic [ALL_ENTRIES-1:0]              release_mask,

  // Rows of an entry
  input  logic [ENTRY_BITS-1:0]               read_entry_a,
  output logic [WAYS-1:0][ROW_BITS-1:0]       read_rows_a,
  input  logic [ENTRY_BITS-1:0]               read_entry_b,
  output logic [WAYS-1:0][ROW_BITS-1:0]       read_rows_b
);

  logic [ALL_ENTRIES-1:0]                           entry_valid;
  logic [ALL_ENTRIES-1:0]                           entry_key;
  logic [ALL_ENTRIES-1:0][WAYS-1:0]                 entry_held;
  logic [ALL_ENTRIES-1:0][WAYS-1:0][ROW_BITS-1:0]   entry_rows;

  // Request compare
  logic [ALL_ENTRIES-1:0][WAYS-1:0] request_equal;
  logic [ALL_ENTRIES-1:0]           request_blocked;
  logic [ALL_ENTRIES-1:0]           request_same_key;

  always_comb begin
    for (int entry = 0; entry < ALL_ENTRIES; entry++) begin
      for (int way = 0; way < WAYS; way++) begin
        request_equal[entry][way] = entry_rows[entry][way] == request_rows[way];
      end
      request_blocked[entry] = |(request_equal[entry] & entry_held[entry]);
      request_same_key[entry] = entry_valid[entry] & entry_key[entry] & (&request_equal[entry]);
    end
  end

  assign write_stall = |request_blocked;
  assign lookup_stall = |request_same_key;

  // Lowest free request entry
  always_comb begin
    entry_free = 1'b0;
    free_entry = '0;
    for (int entry = LOCK_ENTRIES - 1; entry >= 0; entry--) begin
      if (!entry_valid[entry]) begin
        entry_free = 1'b1;
        free_entry = ENTRY_BITS'(entry);
      end
    end
  end

  // Scan compare
  logic [ALL_ENTRIES-1:0] scan_blocked;

  always_comb begin
    for (int entry = 0; entry < ALL_ENTRIES; entry++) begin
      scan_blocked[entry] = entry_held[entry][scan_way] & (entry_rows[entry][scan_way] == scan_row);
    end
  end

  assign scan_held = |scan_blocked;

  // Walk compare
  logic [WAYS-1:0] walk_held_any;

  always_comb begin
    walk_held_any = '0;
    walk_held_other = '0;
    for (int entry = 0; entry < ALL_ENTRIES; entry++) begin
      for (int way = 0; way < WAYS; way++) begin
        if (entry_held[entry][way] && entry_rows[entry][way] == walk_rows[way]) begin
          walk_held_any[way] = 1'b1;
          if (entry < LOCK_ENTRIES && ENTRY_BITS'(entry) != walk_owner) begin
            walk_held_other[way] = 1'b1;
          end
        end
      end
    end
  end

  // Table update
  logic [ENTRY_BITS-1:0] walk_entry;

  assign walk_entry = ENTRY_BITS'(LOCK_ENTRIES) + ENTRY_BITS'(walk_alloc_slot);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_key <= '0;
      entry_held <= '0;
    end else begin
      for (int entry = 0; entry < ALL_ENTRIES; entry++) begin
        if (release_mask[entry]) begin
          entry_valid[entry] <= 1'b0;
          entry_key[entry] <= 1'b0;
          entry_held[entry] <= '0;
        end
      end
      if (alloc_valid) begin
        entry_valid[free_entry] <= 1'b1;
        entry_key[free_entry] <= alloc_key;
        entry_held[free_entry] <= alloc_held;
      end
      if (walk_alloc_valid) begin
        entry_valid[walk_entry] <= 1'b1;
        entry_key[walk_entry] <= 1'b1;
        entry_held[walk_entry] <= ~walk_held_any;
      end
    end
  end

  // Rows of each entry on a gated clock, so that the late allocation strobe
  // drives one clock gate per entry instead of a mux per flop
  for (genvar entry = 0; entry < ALL_ENTRIES; entry++) begin : g_rows
    logic take_request;
    logic take_walk;
    logic rows_clock;

    assign take_request = alloc_valid && free_entry == ENTRY_BITS'(entry);
    assign take_walk = walk_alloc_valid && walk_entry == ENTRY_BITS'(entry);

    ste_clock_gate u_gate (
      .clk          (clk),
      .enable       (take_request || take_walk),
      .test_scan_en (test_scan_en),
      .gclk         (rows_clock)
    );

    logic [WAYS-1:0][ROW_BITS-1:0] rows;

    always_ff @(posedge rows_clock) begin
      rows <= take_walk ? walk_rows : alloc_rows;
    end

    assign entry_rows[entry] = rows;
  end

  // Allocation only into free entries
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!alloc_valid || entry_free);
      assert (!walk_alloc_valid || !entry_valid[walk_entry]);
    end
  end

  assign read_rows_a = entry_rows[read_entry_a];
  assign read_rows_b = entry_rows[read_entry_b];

endmodule
