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

  // Walk check of the victim in the walk's current entry, against all but the
  // walking insert's own entry
  input  logic [ENTRY_BITS-1:0]               walk_owner,
  output logic [WAYS-1:0]                     walk_held_other,
  output logic [WAYS-1:0][ROW_BITS-1:0]       walk_victim_rows,

  // Victim rows from the hash, written before the entry is taken
  input  logic                                walk_load,
  input  logic [WAYS-1:0][ROW_BITS-1:0]       walk_rows,

  // Request entry allocation, at free_entry
  input  logic                                alloc_valid,
  input  logic [WAYS-1:0][ROW_BITS-1:0]       alloc_rows,
  input  logic [WAYS-1:0]                     alloc_held,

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
  logic [WALK_LOCK_ENTRIES-1:0]                     walk_valid;

  // A request entry holds all four rows of a key or one row of a scan step, so
  // its held bits tell whether it is in use and whether it locks a key. A walk
  // entry may hold no row at all, so it keeps a valid bit.
  always_comb begin
    for (int entry = 0; entry < ALL_ENTRIES; entry++) begin
      if (entry < LOCK_ENTRIES) begin
        entry_valid[entry] = |entry_held[entry];
        entry_key[entry] = &entry_held[entry];
      end else begin
        entry_valid[entry] = walk_valid[entry - LOCK_ENTRIES];
        entry_key[entry] = walk_valid[entry - LOCK_ENTRIES];
      end
    end
  end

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

  // The scan step's check is registered, since it starts the issue decision.
  // It covers the entries of this cycle, whatever is allocated at this edge, and
  // any walk allocation, so it can only be too careful, and for one cycle.
  logic scan_alloc_match;

  assign scan_alloc_match = alloc_valid && alloc_held[scan_way] && alloc_rows[scan_way] == scan_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_held <= 1'b0;
    end else begin
      scan_held <= (|scan_blocked) || scan_alloc_match || walk_alloc_valid;
    end
  end

  // Walk compare
  logic [ENTRY_BITS-1:0] walk_entry;
  logic [WAYS-1:0]       walk_held_any;

  assign walk_entry = ENTRY_BITS'(LOCK_ENTRIES) + ENTRY_BITS'(walk_alloc_slot);
  assign walk_victim_rows = entry_rows[walk_entry];

  always_comb begin
    walk_held_any = '0;
    walk_held_other = '0;
    for (int entry = 0; entry < ALL_ENTRIES; entry++) begin
      for (int way = 0; way < WAYS; way++) begin
        if (entry_held[entry][way] && entry_rows[entry][way] == walk_victim_rows[way]) begin
          walk_held_any[way] = 1'b1;
          if (entry < LOCK_ENTRIES && ENTRY_BITS'(entry) != walk_owner) begin
            walk_held_other[way] = 1'b1;
          end
        end
      end
    end
  end

  // Table update
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_valid <= '0;
      entry_held <= '0;
    end else begin
      for (int entry = 0; entry < ALL_ENTRIES; entry++) begin
        if (release_mask[entry]) begin
          entry_held[entry] <= '0;
        end
      end
      for (int slot = 0; slot < WALK_LOCK_ENTRIES; slot++) begin
        if (release_mask[LOCK_ENTRIES + slot]) begin
          walk_valid[slot] <= 1'b0;
        end
      end
      if (alloc_valid) begin
        entry_held[free_entry] <= alloc_held;
      end
      if (walk_alloc_valid) begin
        walk_valid[walk_alloc_slot] <= 1'b1;
        entry_held[walk_entry] <= ~walk_held_any;
      end
    end
  end

  // Rows of each entry load on a data enable. A free entry holds nothing, so
  // the lowest free request entry takes the offered rows in every cycle, and
  // the allocation strobe, which carries the late issue decision, only sets
  // the held bits. With the strobe in the enable, the compare of the hash rows
  // against every entry reached all 640 row registers and missed setup by
  // 36 ps at the slow corner (runs/top_signoff.rst). A walk entry likewise
  // gets its rows from the hash while it is still free.
  for (genvar entry = 0; entry < ALL_ENTRIES; entry++) begin : g_rows
    logic take_request;
    logic take_walk;

    assign take_request = entry_free && free_entry == ENTRY_BITS'(entry);
    assign take_walk = walk_load && walk_entry == ENTRY_BITS'(entry);

    logic [WAYS-1:0][ROW_BITS-1:0] rows;

    always_ff @(posedge clk) begin
      if (take_request || take_walk) begin
        rows <= take_walk ? walk_rows : alloc_rows;
      end
    end

    assign entry_rows[entry] = rows;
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

  // Allocation only into free entries
  always_ff @(posedge clk) begin
    if (rst_n && checking) begin
      assert (!alloc_valid || entry_free);
      assert (!alloc_valid || alloc_held != '0);
      assert (!walk_alloc_valid || !entry_valid[walk_entry]);
      assert (!walk_load || !entry_valid[walk_entry]);
    end
  end
`endif

  assign read_rows_a = entry_rows[read_entry_a];
  assign read_rows_b = entry_rows[read_entry_b];

endmodule
