// Reference model and scoreboard of the session table engine for the top-level testbench
package ste_tb_pkg;
  import ste_pkg::*;

  typedef bit [KEY_BITS-1:0] key_t;

  localparam int SLOTS_PER_WAY = ROWS * 8;
  localparam int RANGE_PORTS = 16384;

  // Reason codes as bits of a set
  localparam bit [3:0] MAY_AGE = 4'b0010;
  localparam bit [3:0] MAY_BULK = 4'b0100;

  typedef struct {
    bit [3:0]  opcode;
    bit [15:0] tag;
    key_t      key;
    bit [59:0] operand;
    bit        keep;
    bit        has_expect;
    bit [63:0] expect_value;
    longint    accepted;
    bit        alone;
    bit        inserts_before;
    int        events_before;
  } request_t;

  typedef struct {
    bit [2:0]  status;
    int        way;
    int        row;
    int        bank;
    bit [63:0] data;
    longint    latency;
  } answer_t;

  function automatic bit [7:0] toeplitz(key_t key, bit [118:0] secret);
    bit [7:0] row;
    for (int i = 0; i < 8; i++)
      row[i] = ^(key & secret[i +: KEY_BITS]);
    return row;
  endfunction

  function automatic int slot_of(int way, int row, int bank);
    return way * SLOTS_PER_WAY + row * 8 + bank;
  endfunction

  function automatic string slot_text(int slot);
    return $sformatf("way %0d row %0d bank %0d", slot / SLOTS_PER_WAY, (slot / 8) % ROWS, slot % 8);
  endfunction

  function automatic string op_name(bit [3:0] opcode);
    case (opcode)
      OP_LOOKUP: return "LOOKUP";
      OP_INSERT: return "INSERT";
      OP_DELETE: return "DELETE";
      OP_BULK_DELETE: return "BULK_DELETE";
      OP_CONFIG_READ: return "CONFIG_READ";
      OP_CONFIG_WRITE: return "CONFIG_WRITE";
      default: return $sformatf("opcode %0d", opcode);
    endcase
  endfunction

  function automatic string status_name(bit [2:0] status);
    case (status)
      ST_OK: return "OK";
      ST_MISS: return "MISS";
      ST_EXISTS: return "EXISTS";
      ST_FULL: return "FULL";
      ST_NO_PORT: return "NO_PORT";
      ST_BUSY: return "BUSY";
      ST_REFUSED: return "REFUSED";
      default: return "ERROR";
    endcase
  endfunction

  class session_c;
    key_t      key;
    bit [63:0] result;
    bit        port_owned;
    longint    inserted;
    bit        known;
    int        slot;
    bit        doomed;
    int        stamp_lo;
    int        refresh_value;
    longint    refresh_from;
    longint    touched;
  endclass

  class ste_scoreboard;
    int     errors;
    longint cycle;

    // Registers
    bit [118:0] secret [WAYS];
    bit         aging_enable;
    longint     aging_off_at;
    int         epoch;
    int         timeout;
    int         scan_interval;
    int         sweep_interval;
    bit [63:0]  mask_lo;
    bit [47:0]  mask_hi;
    bit [15:0]  nat_base;
    int         nat_first;
    int         nat_last;
    bit         mbist_mode;

    // NOW is now_base until its first advance at t1, then one more every epoch
    int     now_base;
    longint t1_min;
    longint t1_max;

    // Table as the engine must hold it
    session_c table_ [key_t];
    key_t     slot_map [int];
    key_t     port_owner [int];
    longint   port_released [$];
    longint   left_at [$];
    int       unknown;
    int       doomed_count;
    longint   freed_at [int];
    longint   unknown_freed_at;
    int       way_count [WAYS];
    longint   last_walk_end;

    // Sessions known to be gone whose event is still due
    session_c buried [key_t];
    bit [3:0] buried_reasons [key_t];
    session_c deleted [$];
    bit [EVT_BITS-1:0] held_events [$];
    longint   held_cycles [$];
    session_c removed [key_t];
    longint   removed_at [key_t];

    // Requests in flight
    request_t outstanding [int];
    int       order [$];
    bit       overtaken [int];
    answer_t  answers [int];
    bit       collect_new;
    key_t     new_sessions [$];

    // Bulk delete
    bit     sweep_may_run;
    longint bulk_accepted;
    int     bulk_interval;
    key_t   bulk_value;
    key_t   bulk_mask;

    // Counters
    bit [31:0] count_lookup;
    bit [31:0] count_hit;
    bit [31:0] count_insert;
    bit [31:0] count_delete;
    bit [31:0] count_event;
    bit [31:0] count_full;
    longint    last_event_cycle;
    int        reason_count [4];
    longint    sweep_done_seen;

    function new();
      errors = 0;
      cycle = 0;
      collect_new = 0;
      reset(1'b0);
    endfunction

    function void fail(string text);
      errors++;
      if (errors <= 40)
        $display("ERROR cycle %0d: %s", cycle, text);
    endfunction

    function string describe(request_t req);
      return $sformatf("%s tag %h key %h accepted at cycle %0d", op_name(req.opcode), req.tag, req.key, req.accepted);
    endfunction

    function void reset(bit mbist);
      for (int w = 0; w < WAYS; w++) begin
        secret[w] = default_secret(w);
        way_count[w] = 0;
      end
      aging_enable = 1'b1;
      aging_off_at = -1000;
      epoch = DEFAULT_EPOCH;
      timeout = DEFAULT_TIMEOUT;
      scan_interval = DEFAULT_SCAN_INTERVAL;
      sweep_interval = DEFAULT_SWEEP_INTERVAL;
      mask_lo = '0;
      mask_hi = '0;
      nat_base = DEFAULT_NAT_BASE;
      nat_first = 0;
      nat_last = RANGE_PORTS - 1;
      mbist_mode = mbist;
      now_base = 0;
      t1_min = cycle + epoch;
      t1_max = cycle + epoch + 4000;
      table_.delete();
      slot_map.delete();
      port_owner.delete();
      port_released.delete();
      left_at.delete();
      unknown = 0;
      doomed_count = 0;
      freed_at.delete();
      unknown_freed_at = 0;
      last_walk_end = 0;
      buried.delete();
      buried_reasons.delete();
      deleted.delete();
      held_events.delete();
      held_cycles.delete();
      removed.delete();
      removed_at.delete();
      outstanding.delete();
      order.delete();
      overtaken.delete();
      answers.delete();
      new_sessions.delete();
      sweep_may_run = 0;
      bulk_accepted = 0;
      bulk_interval = sweep_interval;
      bulk_value = '0;
      bulk_mask = '0;
      count_lookup = 0;
      count_hit = 0;
      count_insert = 0;
      count_delete = 0;
      count_event = 0;
      count_full = 0;
      last_event_cycle = -1000;
      foreach (reason_count[i])
        reason_count[i] = 0;
      sweep_done_seen = 0;
    endfunction

    // Epoch counter

    function int now_at(longint t, longint t1);
      if (t < t1)
        return now_base;
      return now_base + 1 + int'((t - t1) / epoch);
    endfunction

    function int now_lo(longint t);
      return now_at(t, t1_max);
    endfunction

    function int now_hi(longint t);
      return now_at(t, t1_min);
    endfunction

    // A value of NOW seen between cycles first and last narrows the first advance
    function void observe_now(int value, longint first, longint last);
      longint low = t1_min;
      longint high = t1_max;
      if (value < now_base) begin
        fail($sformatf("NOW read %0d between cycles %0d and %0d, below %0d", value, first, last, now_base));
        return;
      end
      if (first - longint'(value - now_base) * epoch + 1 > low)
        low = first - longint'(value - now_base) * epoch + 1;
      if (value > now_base && last - longint'(value - now_base - 1) * epoch < high)
        high = last - longint'(value - now_base - 1) * epoch;
      if (low > high) begin
        fail($sformatf("NOW %0d seen between cycles %0d and %0d does not fit an epoch of %0d cycles (first advance between %0d and %0d)",
                       value, first, last, epoch, t1_min, t1_max));
        t1_min = first - longint'(value - now_base) * epoch - epoch;
        t1_max = last + epoch;
        return;
      end
      t1_min = low;
      t1_max = high;
    endfunction

    function void set_epoch(int length, longint accepted);
      now_base = now_lo(accepted);
      epoch = length;
      t1_min = accepted;
      t1_max = cycle + length + 16;
    endfunction

    // Uncertainty from aging and bulk delete

    function bit aging_on(longint t);
      return aging_enable || (t < aging_off_at + 256);
    endfunction

    function int age_floor(session_c s, longint t);
      if (s.refresh_from != 0 && t > s.refresh_from + 64 && s.refresh_value > s.stamp_lo)
        return s.refresh_value;
      return s.stamp_lo;
    endfunction

    function bit agable(session_c s, longint t);
      return aging_on(t) && (now_hi(t) - age_floor(s, t) >= timeout);
    endfunction

    function bit uncertain(session_c s, longint t);
      return s.doomed || agable(s, t);
    endfunction

    // First cycle from which the session is aged wherever the epoch counter stands
    function longint aged_by(session_c s);
      int stamp = s.touched != 0 ? now_hi(s.touched) : s.stamp_lo;
      if (stamp + timeout <= now_base)
        return 0;
      return t1_max + longint'(stamp + timeout - now_base - 1) * epoch;
    endfunction

    function bit aging_possible(longint t);
      if (!aging_on(t))
        return 0;
      foreach (table_[k])
        if (agable(table_[k], t))
          return 1;
      return 0;
    endfunction

    function bit matches_bulk(key_t key);
      return ((key ^ bulk_value) & bulk_mask) == '0;
    endfunction

    // Table bookkeeping

    function bit [7:0] row_of(key_t key, int way);
      return toeplitz(key, secret[way]);
    endfunction

    // Associative arrays are read only behind a separate exists(), since a read of a
    // missing index inserts it in Verilator even on the untaken side of &&
    function session_c at_slot(int slot);
      if (slot_map.exists(slot))
        if (table_.exists(slot_map[slot]))
          return table_[slot_map[slot]];
      return null;
    endfunction

    function session_c owner_of(int port);
      if (port_owner.exists(port))
        if (table_.exists(port_owner[port]))
          return table_[port_owner[port]];
      return null;
    endfunction

    function void drop_location(session_c s);
      if (!s.known)
        return;
      if (at_slot(s.slot) == s)
        slot_map.delete(s.slot);
      way_count[s.slot / SLOTS_PER_WAY]--;
      s.known = 0;
      unknown++;
    endfunction

    function void learn(session_c s, int slot);
      if (s.known && s.slot == slot)
        return;
      drop_location(s);
      if (at_slot(slot) != null)
        drop_location(at_slot(slot));
      slot_map[slot] = s.key;
      s.known = 1;
      s.slot = slot;
      unknown--;
      way_count[slot / SLOTS_PER_WAY]++;
    endfunction

    function void add(session_c s);
      table_[s.key] = s;
      s.known = 0;
      unknown++;
      if (s.port_owned)
        port_owner[s.result[15:0]] = s.key;
      if (s.doomed)
        doomed_count++;
    endfunction

    // The engine may have emptied the slot at any time before cycle when
    function void remove(session_c s, longint when);
      if (s.known)
        freed_at[s.slot] = when;
      else if (when > unknown_freed_at)
        unknown_freed_at = when;
      drop_location(s);
      unknown--;
      left_at.push_back(cycle);
      if (left_at.size() > 64)
        void'(left_at.pop_front());
      if (s.port_owned && owner_of(s.result[15:0]) == s) begin
        port_owner.delete(s.result[15:0]);
        port_released.push_back(cycle);
        if (port_released.size() > 64)
          void'(port_released.pop_front());
      end
      table_.delete(s.key);
      if (s.doomed)
        doomed_count--;
    endfunction

    function int count_since(longint times [$], longint t);
      int count = 0;
      foreach (times[i])
        if (times[i] >= t)
          count++;
      return count;
    endfunction

    // The session is gone already and its event is still to come
    function void bury(session_c s);
      bit [3:0] reasons = '0;
      if (s.doomed)
        reasons |= MAY_BULK;
      if (agable(s, cycle))
        reasons |= MAY_AGE;
      remove(s, cycle);
      if (buried.exists(s.key))
        reasons |= buried_reasons[s.key];
      buried[s.key] = s;
      buried_reasons[s.key] = reasons;
    endfunction

    function void forget_all();
      foreach (table_[k])
        drop_location(table_[k]);
      last_walk_end = cycle;
    endfunction

    function void end_sweep();
      session_c doomed_list [$];
      foreach (table_[k])
        if (table_[k].doomed)
          doomed_list.push_back(table_[k]);
      foreach (doomed_list[i])
        bury(doomed_list[i]);
      sweep_may_run = 0;
    endfunction

    function int events_due();
      return buried.size() + deleted.size();
    endfunction

    // Request acceptance

    function void accept(request_t req);
      req.alone = 1;
      req.inserts_before = 0;
      foreach (outstanding[t]) begin
        if (outstanding[t].opcode != OP_CONFIG_READ)
          req.alone = 0;
        if (outstanding[t].opcode == OP_INSERT)
          req.inserts_before = 1;
      end
      req.events_before = count_event;
      outstanding[req.tag] = req;
      order.push_back(req.tag);
    endfunction

    function bit guarded_write(request_t req);
      bit [7:0] addr = req.operand[7:0];
      return req.opcode == OP_CONFIG_WRITE && !mbist_mode
          && ((addr >= CFG_SECRET_BASE && addr < CFG_SECRET_BASE + 2 * WAYS) || addr == CFG_NAT_BASE || addr == CFG_NAT_RANGE);
    endfunction

    function bit insert_outstanding();
      foreach (outstanding[t])
        if (outstanding[t].opcode == OP_INSERT)
          return 1;
      return 0;
    endfunction

    // Responses

    function void expect_status(request_t req, bit [2:0] seen, bit [2:0] expected);
      if (seen != expected)
        fail($sformatf("%s: expected %s, seen %s", describe(req), status_name(expected), status_name(seen)));
    endfunction

    function void expect_zero(request_t req, bit [63:0] data);
      if (data != '0)
        fail($sformatf("%s: data %h with no result to carry, expected 0", describe(req), data));
    endfunction

    function void on_response(bit [RSP_BITS-1:0] word);
      bit [15:0] tag = word[RSP_TAG_MSB -: 16];
      bit [2:0]  status = word[RSP_STATUS_MSB -: 3];
      int        slot = slot_of(word[RSP_WAY_MSB -: 2], word[RSP_ROW_MSB -: 8], word[RSP_BANK_MSB -: 3]);
      bit [63:0] data = word[63:0];
      bit        older_insert = 0;
      bit        located = 0;
      int        position = 0;
      request_t  req;

      if (!outstanding.exists(tag)) begin
        fail($sformatf("response %h carries tag %h, which is not outstanding", word, tag));
        return;
      end
      req = outstanding[tag];

      // Only an insert in a displacement walk may be overtaken
      while (order[position] != tag)
        position++;
      for (int i = 0; i < position; i++) begin
        request_t older = outstanding[order[i]];
        if (older.opcode != OP_INSERT || guarded_write(req))
          fail($sformatf("%s answered before the earlier %s", describe(req), describe(older)));
        else begin
          overtaken[order[i]] = 1;
          older_insert = 1;
        end
      end
      order.delete(position);
      outstanding.delete(tag);
      if (req.keep)
        answers[tag] = '{status, word[RSP_WAY_MSB -: 2], word[RSP_ROW_MSB -: 8], word[RSP_BANK_MSB -: 3], data, cycle - req.accepted};

      if (req.opcode > OP_CONFIG_WRITE || (mbist_mode && req.opcode < OP_CONFIG_READ)) begin
        expect_status(req, status, ST_ERROR);
        expect_zero(req, data);
      end else begin
        case (req.opcode)
          OP_LOOKUP: located = do_lookup(req, status, slot, data, older_insert);
          OP_INSERT: located = do_insert(req, status, slot, data, older_insert);
          OP_DELETE: located = do_delete(req, status, slot, data, older_insert);
          OP_BULK_DELETE: do_bulk(req, status, data);
          OP_CONFIG_READ: do_config_read(req, status, data);
          default: do_config_write(req, status, data);
        endcase
      end
      if (req.has_expect && data != req.expect_value)
        fail($sformatf("%s: data %h, expected %h", describe(req), data, req.expect_value));
      if (!located && slot != 0)
        fail($sformatf("%s answered %s with location %s, expected 0", describe(req), status_name(status), slot_text(slot)));
      overtaken.delete(tag);
      retry_events();
    endfunction

    function int stamp_floor(session_c s, longint accepted);
      if (s.refresh_from != 0 && accepted > s.refresh_from && s.refresh_value > s.stamp_lo)
        return s.refresh_value;
      return s.stamp_lo;
    endfunction

    function void check_word(request_t req, session_c s, bit [63:0] data);
      int stamp = data[63:48];
      if (data[47:0] != s.result[47:0])
        fail($sformatf("%s: result word %h, expected %h", describe(req), data, s.result));
      else if (stamp < stamp_floor(s, req.accepted) || stamp > now_hi(cycle))
        fail($sformatf("%s: stamp %0d outside %0d to %0d", describe(req), stamp, stamp_floor(s, req.accepted), now_hi(cycle)));
    endfunction

    function bit candidate(request_t req, key_t key, int slot);
      int way = slot / SLOTS_PER_WAY;
      if (slot % 8 >= BANKS || (slot / 8) % ROWS != row_of(key, way)) begin
        fail($sformatf("%s: location %s is not a slot of the key (row in that way %0d)", describe(req), slot_text(slot), row_of(key, way)));
        return 0;
      end
      return 1;
    endfunction

    function void check_location(request_t req, session_c s, int slot, bit older_insert);
      if (!candidate(req, s.key, slot))
        return;
      if (older_insert || req.accepted <= last_walk_end)
        return;
      if (s.known && s.slot != slot)
        fail($sformatf("%s: location %s, expected %s", describe(req), slot_text(slot), slot_text(s.slot)));
      if (at_slot(slot) != null && at_slot(slot) != s && !uncertain(at_slot(slot), cycle))
        fail($sformatf("%s: location %s is held by key %h", describe(req), slot_text(slot), at_slot(slot).key));
      learn(s, slot);
    endfunction

    function void note_lookup(request_t req, session_c s, int stamp);
      int value = now_lo(req.accepted);
      s.touched = cycle;
      if (stamp > s.stamp_lo)
        s.stamp_lo = stamp;
      if (value > s.stamp_lo && (s.refresh_from == 0 || value >= s.refresh_value)) begin
        s.refresh_value = value;
        s.refresh_from = cycle;
      end
    endfunction

    function bit do_lookup(request_t req, bit [2:0] status, int slot, bit [63:0] data, bit older_insert);
      session_c s;
      count_lookup++;
      if (table_.exists(req.key)) begin
        s = table_[req.key];
        if (status == ST_OK) begin
          count_hit++;
          check_word(req, s, data);
          check_location(req, s, slot, older_insert);
          note_lookup(req, s, data[63:48]);
          return 1;
        end
        if (status == ST_MISS && uncertain(s, cycle)) begin
          expect_zero(req, data);
          bury(s);
          return 0;
        end
        expect_status(req, status, ST_OK);
        return 0;
      end
      if (status == ST_OK && removed.exists(req.key))
        if (removed_at[req.key] > req.accepted) begin
          count_hit++;
          check_word(req, removed[req.key], data);
          void'(candidate(req, req.key, slot));
          return 1;
        end
      expect_status(req, status, ST_MISS);
      expect_zero(req, data);
      return 0;
    endfunction

    function bit do_delete(request_t req, bit [2:0] status, int slot, bit [63:0] data, bit older_insert);
      session_c s;
      if (table_.exists(req.key)) begin
        s = table_[req.key];
        if (status == ST_OK) begin
          count_delete++;
          check_word(req, s, data);
          check_location(req, s, slot, older_insert);
          remove(s, req.accepted);
          deleted.push_back(s);
          return 1;
        end
        if (status == ST_MISS && uncertain(s, cycle)) begin
          expect_zero(req, data);
          bury(s);
          return 0;
        end
        expect_status(req, status, ST_OK);
        return 0;
      end
      expect_status(req, status, ST_MISS);
      expect_zero(req, data);
      return 0;
    endfunction

    function void check_port(request_t req, bit [15:0] port);
      int index = int'(16'(port - nat_base));
      if (index < nat_first || index > nat_last)
        fail($sformatf("%s: port %h is index %0d, outside %0d to %0d", describe(req), port, index, nat_first, nat_last));
      if (owner_of(port) != null) begin
        if (uncertain(owner_of(port), cycle))
          bury(owner_of(port));
        else
          fail($sformatf("%s: port %h is still owned by key %h", describe(req), port, owner_of(port).key));
      end
    endfunction

    // A port freed after the insert was accepted may not have reached the allocator at its issue
    function bit pool_may_be_empty(request_t req);
      int in_use = port_owner.size() + count_since(port_released, req.accepted);
      foreach (buried[k])
        if (buried[k].port_owned)
          in_use++;
      foreach (outstanding[t])
        if (outstanding[t].opcode == OP_INSERT && outstanding[t].operand[OPERAND_NAT_BIT])
          in_use++;
      return in_use >= nat_last - nat_first + 1;
    endfunction

    function bit do_insert(request_t req, bit [2:0] status, int slot, bit [63:0] data, bit older_insert);
      bit nat = req.operand[OPERAND_NAT_BIT];
      bit strict = !older_insert && req.accepted > last_walk_end && req.accepted > unknown_freed_at;
      int free_slots [$];
      int sure_slots [$];
      session_c s;

      if (table_.exists(req.key)) begin
        s = table_[req.key];
        if (status == ST_EXISTS) begin
          check_word(req, s, data);
          if (slot != 0)
            if (candidate(req, req.key, slot) && strict && s.known && s.slot != slot)
              fail($sformatf("%s: EXISTS at %s, stored at %s", describe(req), slot_text(slot), slot_text(s.slot)));
          return 1;
        end
        if (!uncertain(s, cycle)) begin
          expect_status(req, status, ST_EXISTS);
          return 0;
        end
        bury(s);
      end

      // A slot emptied after acceptance may still have been full at the probe, for
      // example when the insert's own walk removed a bulk-delete victim there
      for (int w = 0; w < WAYS; w++)
        for (int b = 0; b < BANKS; b++) begin
          int candidate_slot = slot_of(w, row_of(req.key, w), b);
          if (!slot_map.exists(candidate_slot)) begin
            free_slots.push_back(candidate_slot);
            if (!freed_at.exists(candidate_slot))
              sure_slots.push_back(candidate_slot);
            else if (freed_at[candidate_slot] < req.accepted)
              sure_slots.push_back(candidate_slot);
          end
        end

      case (status)
        ST_OK: begin
          insert_stored(req, slot, data, strict, free_slots, sure_slots);
          return 1;
        end
        ST_FULL: begin
          count_full++;
          if (strict && unknown == 0 && sure_slots.size() > 0)
            fail($sformatf("%s: FULL although %s is free", describe(req), slot_text(sure_slots[0])));
        end
        ST_NO_PORT: begin
          if (!nat)
            fail($sformatf("%s: NO_PORT without a port asked for", describe(req)));
          else if (!pool_may_be_empty(req))
            fail($sformatf("%s: NO_PORT with %0d of %0d ports in use", describe(req), port_owner.size(), nat_last - nat_first + 1));
        end
        default: fail($sformatf("%s: status %s", describe(req), status_name(status)));
      endcase
      expect_zero(req, data);
      return 0;
    endfunction

    function void insert_stored(request_t req, int slot, bit [63:0] data, bit strict, int free_slots [$], int sure_slots [$]);
      bit nat = req.operand[OPERAND_NAT_BIT];
      int way = slot / SLOTS_PER_WAY;
      int row = (slot / 8) % ROWS;
      int bank = slot % 8;
      int stamp = data[63:48];
      session_c s = new;

      count_insert++;
      s.key = req.key;
      s.result = data;
      s.port_owned = nat;
      s.inserted = req.accepted;
      s.stamp_lo = stamp;
      s.refresh_from = 0;
      s.doomed = sweep_may_run && req.accepted < bulk_accepted && matches_bulk(req.key);

      // Stored word
      if (data[47:40] != req.operand[47:40])
        fail($sformatf("%s: state %h, expected %h", describe(req), data[47:40], req.operand[47:40]));
      if (nat) begin
        if (data[39:16] != req.operand[39:16])
          fail($sformatf("%s: translation %h, expected %h with the port filled", describe(req), data[39:0], req.operand[39:0]));
        check_port(req, data[15:0]);
      end else if (data[39:0] != req.operand[39:0])
        fail($sformatf("%s: translation %h, expected %h", describe(req), data[39:0], req.operand[39:0]));
      if (stamp < now_lo(req.accepted) || stamp > now_hi(cycle))
        fail($sformatf("%s: stamp %0d, NOW was %0d to %0d", describe(req), stamp, now_lo(req.accepted), now_hi(cycle)));
      observe_now(stamp, req.accepted, cycle);

      if (!candidate(req, req.key, slot)) begin
        add(s);
        forget_all();
        return;
      end

      // Placement in a free slot, with no walk
      if (strict && unknown == 0 && sure_slots.size() > 0) begin
        bit exact = free_slots.size() == sure_slots.size();
        if (overtaken.exists(req.tag))
          fail($sformatf("%s: had free slots but answered after later requests", describe(req)));
        for (int w = 0; w < WAYS; w++)
          for (int b = 0; b < BANKS; b++)
            if (at_slot(slot_of(w, row_of(req.key, w), b)) != null)
              if (uncertain(at_slot(slot_of(w, row_of(req.key, w), b)), cycle))
                exact = 0;
        if (at_slot(slot) != null) begin
          if (uncertain(at_slot(slot), cycle))
            bury(at_slot(slot));
          else
            fail($sformatf("%s: stored at %s over key %h", describe(req), slot_text(slot), at_slot(slot).key));
        end else if (exact) begin
          for (int b = 0; b < bank; b++)
            if (!slot_map.exists(slot_of(way, row, b)))
              fail($sformatf("%s: stored in bank %0d of way %0d row %0d, but bank %0d is free", describe(req), bank, way, row, b));
          if (req.alone && doomed_count == 0 && !aging_possible(cycle)) begin
            int best = -1;
            for (int w = 0; w < WAYS; w++) begin
              bit has_free = 0;
              foreach (free_slots[i])
                if (free_slots[i] / SLOTS_PER_WAY == w)
                  has_free = 1;
              if (has_free && (best < 0 || way_count[w] < way_count[best]))
                best = w;
            end
            if (best != way)
              fail($sformatf("%s: stored in way %0d, expected way %0d (occupancy %0d %0d %0d %0d)", describe(req), way, best,
                             way_count[0], way_count[1], way_count[2], way_count[3]));
          end
        end
        add(s);
        learn(s, slot);
      end else begin
        // A walk may have moved any session
        if (at_slot(slot) != null)
          drop_location(at_slot(slot));
        add(s);
        forget_all();
      end
      if (collect_new)
        new_sessions.push_back(req.key);
    endfunction

    function int min_sweep();
      return 1024 * bulk_interval * 3 / 4;
    endfunction

    function void do_bulk(request_t req, bit [2:0] status, bit [63:0] data);
      expect_zero(req, data);
      if (status == ST_BUSY) begin
        if (!sweep_may_run)
          fail($sformatf("%s: BUSY with no sweep running", describe(req)));
        return;
      end
      if (status != ST_OK) begin
        fail($sformatf("%s: status %s, expected OK or BUSY", describe(req), status_name(status)));
        return;
      end
      if (sweep_may_run) begin
        if (req.accepted - bulk_accepted < min_sweep())
          fail($sformatf("%s: OK, but the sweep accepted at cycle %0d cannot have ended, expected BUSY", describe(req), bulk_accepted));
        end_sweep();
      end
      sweep_may_run = 1;
      bulk_accepted = req.accepted;
      bulk_interval = sweep_interval;
      bulk_value = req.key;
      bulk_mask = {mask_hi, mask_lo};
      foreach (table_[k])
        if (!table_[k].doomed && table_[k].inserted < req.accepted && matches_bulk(k)) begin
          table_[k].doomed = 1;
          doomed_count++;
        end
    endfunction

    // Configuration registers

    function bit reg_exists(bit [7:0] addr);
      return addr <= CFG_MASK_HI
          || (addr >= CFG_SECRET_BASE && addr < CFG_SECRET_BASE + 2 * WAYS)
          || (addr >= CFG_NAT_BASE && addr <= CFG_NAT_FREE)
          || (addr >= CFG_COUNT_BASE && addr <= CFG_COUNT_BASE + 5)
          || (addr >= CFG_OCCUPANCY && addr < CFG_WAY_OCCUPANCY_BASE + WAYS)
          || (addr >= CFG_MBIST_CONTROL && addr < CFG_MBIST_RESULT_BASE + 5);
    endfunction

    function bit reg_writable(bit [7:0] addr);
      return (addr >= CFG_CONTROL && addr <= CFG_SWEEP_INTERVAL) || addr == CFG_MASK_LO || addr == CFG_MASK_HI
          || (addr >= CFG_SECRET_BASE && addr < CFG_SECRET_BASE + 2 * WAYS) || addr == CFG_NAT_BASE || addr == CFG_NAT_RANGE;
    endfunction

    function bit [63:0] plain_value(bit [7:0] addr);
      case (addr)
        CFG_ID: return {32'b0, 8'(BANKS), 8'd1, 16'h5354};
        CFG_CONTROL: return 64'(aging_enable);
        CFG_EPOCH: return 64'(epoch);
        CFG_TIMEOUT: return 64'(timeout);
        CFG_SCAN_INTERVAL: return 64'(scan_interval);
        CFG_SWEEP_INTERVAL: return 64'(sweep_interval);
        CFG_MASK_LO: return mask_lo;
        CFG_MASK_HI: return 64'(mask_hi);
        CFG_NAT_BASE: return 64'(nat_base);
        CFG_NAT_RANGE: return 64'(nat_last) << 16 | 64'(nat_first);
        default: begin
          if (addr >= CFG_SECRET_BASE && addr < CFG_SECRET_BASE + 2 * WAYS)
            return addr[0] ? 64'(secret[(addr - CFG_SECRET_BASE) / 2][118:64]) : secret[(addr - CFG_SECRET_BASE) / 2][63:0];
          return '0;
        end
      endcase
    endfunction

    function bit [63:0] written_value(bit [7:0] addr, bit [63:0] value);
      case (addr)
        CFG_CONTROL: return 64'(value[0]);
        CFG_EPOCH: return value[23:0] < 16 ? 64'd16 : 64'(value[23:0]);
        CFG_TIMEOUT, CFG_SCAN_INTERVAL, CFG_NAT_BASE: return 64'(value[15:0]);
        CFG_SWEEP_INTERVAL: return value[15:0] == 0 ? 64'd1 : 64'(value[15:0]);
        CFG_MASK_LO: return value;
        CFG_MASK_HI: return 64'(value[47:0]);
        CFG_NAT_RANGE: return value & 64'h3FFF_3FFF;
        default: return addr[0] ? 64'(value[54:0]) : value;
      endcase
    endfunction

    function void apply_write(request_t req, bit [7:0] addr, bit [63:0] value);
      case (addr)
        CFG_CONTROL: begin
          if (aging_enable && !value[0])
            aging_off_at = cycle;
          aging_enable = value[0];
        end
        CFG_EPOCH: set_epoch(int'(value), req.accepted);
        CFG_TIMEOUT: timeout = int'(value);
        CFG_SCAN_INTERVAL: scan_interval = int'(value);
        CFG_SWEEP_INTERVAL: sweep_interval = int'(value);
        CFG_MASK_LO: mask_lo = value;
        CFG_MASK_HI: mask_hi = value[47:0];
        CFG_NAT_BASE: nat_base = value[15:0];
        CFG_NAT_RANGE: begin
          nat_first = int'(value[13:0]);
          nat_last = int'(value[29:16]);
        end
        default: begin
          if (addr[0])
            secret[(addr - CFG_SECRET_BASE) / 2][118:64] = value[54:0];
          else
            secret[(addr - CFG_SECRET_BASE) / 2][63:0] = value;
        end
      endcase
    endfunction

    function void do_config_write(request_t req, bit [2:0] status, bit [63:0] data);
      bit [7:0]  addr = req.operand[7:0];
      bit [63:0] value = written_value(addr, req.key[63:0]);
      bit        refuse;

      if (!reg_exists(addr)) begin
        expect_status(req, status, ST_ERROR);
        expect_zero(req, data);
        return;
      end
      if (mbist_mode) begin
        expect_status(req, status, addr == CFG_MBIST_CONTROL ? ST_OK : ST_REFUSED);
        expect_zero(req, data);
        return;
      end

      // Read-only registers: the outcome of a write is not fixed, but nothing may change
      if (!reg_writable(addr)) begin
        if (status != ST_OK && status != ST_REFUSED && status != ST_ERROR)
          fail($sformatf("%s: status %s for a write to a read-only register", describe(req), status_name(status)));
        return;
      end

      refuse = 0;
      if (guarded_write(req)) begin
        bit all_uncertain = 1;
        foreach (table_[k])
          if (!uncertain(table_[k], cycle))
            all_uncertain = 0;
        refuse = table_.size() > 0 && all_uncertain ? status == ST_REFUSED : table_.size() > 0;
        if (addr == CFG_NAT_RANGE && req.key[13:0] > req.key[29:16])
          refuse = 1;
        if (!refuse && table_.size() > 0) begin
          session_c gone [$];
          foreach (table_[k])
            gone.push_back(table_[k]);
          foreach (gone[i])
            bury(gone[i]);
        end
      end

      if (refuse) begin
        expect_status(req, status, ST_REFUSED);
        expect_zero(req, data);
        return;
      end
      expect_status(req, status, ST_OK);
      if (data != value)
        fail($sformatf("%s: register %h reads %h after the write, expected %h", describe(req), addr, data, value));
      apply_write(req, addr, value);
    endfunction

    function void do_config_read(request_t req, bit [2:0] status, bit [63:0] data);
      bit [7:0] addr = req.operand[7:0];
      int       certain = 0;
      int       certain_ports = 0;

      if (!reg_exists(addr)) begin
        expect_status(req, status, ST_ERROR);
        expect_zero(req, data);
        return;
      end
      expect_status(req, status, ST_OK);

      foreach (table_[k])
        if (!uncertain(table_[k], cycle)) begin
          certain++;
          if (table_[k].port_owned)
            certain_ports++;
        end

      case (addr)
        CFG_STATUS: begin
          bit [63:0] loose = 64'h0;
          if (sweep_may_run)
            loose[1] = 1;
          if (req.inserts_before || insert_outstanding())
            loose[2] = 1;
          if ((data & ~loose) != {60'b0, mbist_mode, 3'b0})
            fail($sformatf("%s: STATUS %h, expected %h (bits %h free)", describe(req), data, {60'b0, mbist_mode, 3'b0}, loose));
          if (sweep_may_run && !data[1] && req.accepted > bulk_accepted + 4) begin
            if (req.accepted - bulk_accepted < min_sweep())
              fail($sformatf("%s: sweep accepted at cycle %0d reported done too early", describe(req), bulk_accepted));
            sweep_done_seen = req.accepted;
            end_sweep();
          end
        end
        CFG_NOW: begin
          if (data[63:16] != 0 || data[15:0] < now_lo(req.accepted) || data[15:0] > now_hi(cycle))
            fail($sformatf("%s: NOW %0d, expected %0d to %0d", describe(req), data, now_lo(req.accepted), now_hi(cycle)));
          else
            observe_now(data[15:0], req.accepted, cycle);
        end
        // Sessions that left while the read was in flight may still be counted
        CFG_NAT_FREE: begin
          int size = nat_last - nat_first + 1;
          int held = port_owner.size() + count_since(port_released, req.accepted);
          foreach (buried[k])
            if (buried[k].port_owned)
              held++;
          if (req.alone && (data < size - held || data > size - certain_ports))
            fail($sformatf("%s: NAT_FREE %0d, expected %0d to %0d", describe(req), data, size - held, size - certain_ports));
        end
        CFG_OCCUPANCY: begin
          int most = table_.size() + count_since(left_at, req.accepted);
          if (req.alone && (data < certain || data > most))
            fail($sformatf("%s: OCCUPANCY %0d, expected %0d to %0d", describe(req), data, certain, most));
        end
        CFG_WAY_OCCUPANCY_BASE, CFG_WAY_OCCUPANCY_BASE + 1, CFG_WAY_OCCUPANCY_BASE + 2, CFG_WAY_OCCUPANCY_BASE + 3: begin
          if (req.alone && unknown == 0 && certain == table_.size() && count_since(left_at, req.accepted) == 0
              && data != way_count[addr - CFG_WAY_OCCUPANCY_BASE])
            fail($sformatf("%s: WAY_OCCUPANCY%0d %0d, expected %0d", describe(req), addr - CFG_WAY_OCCUPANCY_BASE, data,
                           way_count[addr - CFG_WAY_OCCUPANCY_BASE]));
        end
        CFG_COUNT_BASE + 4: begin
          if (req.events_before == count_event && last_event_cycle + 2 < req.accepted && data != count_event)
            fail($sformatf("%s: COUNT_EVENT %0d, expected %0d", describe(req), data, count_event));
        end
        CFG_COUNT_BASE, CFG_COUNT_BASE + 1, CFG_COUNT_BASE + 2, CFG_COUNT_BASE + 3, CFG_COUNT_BASE + 5: begin
          bit [31:0] expected [6] = '{count_lookup, count_hit, count_insert, count_delete, count_event, count_full};
          if (req.alone && data != 64'(expected[addr - CFG_COUNT_BASE]))
            fail($sformatf("%s: counter %h reads %0d, expected %0d", describe(req), addr, data, expected[addr - CFG_COUNT_BASE]));
        end
        CFG_MBIST_STATUS, CFG_MBIST_RESULT_BASE, CFG_MBIST_RESULT_BASE + 1, CFG_MBIST_RESULT_BASE + 2,
        CFG_MBIST_RESULT_BASE + 3, CFG_MBIST_RESULT_BASE + 4: begin
          if (!mbist_mode && data != 0)
            fail($sformatf("%s: MBIST register %h reads %h outside MBIST mode", describe(req), addr, data));
        end
        default: begin
          if (data != plain_value(addr))
            fail($sformatf("%s: register %h reads %h, expected %h", describe(req), addr, data, plain_value(addr)));
        end
      endcase
    endfunction

    // Events

    function void check_event(session_c s, bit [1:0] reason, bit owned, bit [7:0] state);
      if (state != s.result[47:40] || owned != s.port_owned)
        fail($sformatf("reason %0d event for key %h: state %h port_owned %0d, expected %h %0d", reason, s.key, state, owned,
                       s.result[47:40], s.port_owned));
    endfunction

    // An event may overtake the answers that explain it, so it waits for every earlier request
    function void on_event(bit [EVT_BITS-1:0] word);
      count_event++;
      last_event_cycle = cycle;
      reason_count[word[127:126]]++;
      if (word[124:120] != 0)
        fail($sformatf("event %h has bits 124:120 set", word));
      held_events.push_back(word);
      held_cycles.push_back(cycle);
      retry_events();
    endfunction

    function void retry_events();
      int i = 0;
      while (i < held_events.size()) begin
        bit waiting = 0;
        foreach (outstanding[t])
          if (outstanding[t].accepted < held_cycles[i])
            waiting = 1;
        if (match_event(held_events[i], held_cycles[i], !waiting) || !waiting) begin
          held_events.delete(i);
          held_cycles.delete(i);
        end else
          i++;
      end
    endfunction

    function bit match_event(bit [EVT_BITS-1:0] word, longint at, bit last_try);
      bit [1:0] reason = word[127:126];
      bit       owned = word[125];
      bit [7:0] state = word[119:112];
      key_t     key = word[111:0];
      session_c s;

      case (reason)
        EVT_DELETED: begin
          foreach (deleted[i])
            if (deleted[i].key == key) begin
              check_event(deleted[i], reason, owned, state);
              deleted.delete(i);
              return 1;
            end
          if (last_try)
            fail($sformatf("DELETED event %h (cycle %0d) with no delete that removed the key", word, at));
          return 0;
        end
        EVT_AGED, EVT_BULK: begin
          if (buried.exists(key))
            if (buried_reasons[key][reason]) begin
              check_event(buried[key], reason, owned, state);
              buried.delete(key);
              buried_reasons.delete(key);
              return 1;
            end
          if (table_.exists(key)) begin
            s = table_[key];
            if (reason == EVT_BULK ? s.doomed : agable(s, at)) begin
              check_event(s, reason, owned, state);
              remove(s, at);
              removed[key] = s;
              removed_at[key] = at;
              return 1;
            end
            if (last_try && reason == EVT_BULK)
              fail($sformatf("BULK event %h (cycle %0d) for a session that no running sweep may remove", word, at));
            else if (last_try)
              fail($sformatf("AGED event %h (cycle %0d) for a session with stamp at least %0d, NOW at most %0d, TIMEOUT %0d",
                             word, at, age_floor(s, at), now_hi(at), timeout));
            return 0;
          end
          if (last_try)
            fail($sformatf("event %h (cycle %0d) for a key that is not stored", word, at));
          return 0;
        end
        default: begin
          fail($sformatf("event %h with reason 0", word));
          return 1;
        end
      endcase
    endfunction

    function void final_check();
      foreach (outstanding[t])
        fail($sformatf("%s never answered", describe(outstanding[t])));
      foreach (buried[k])
        fail($sformatf("session %h left the table with no event", k));
      foreach (deleted[i])
        fail($sformatf("delete of %h answered OK with no DELETED event", deleted[i].key));
      retry_events();
    endfunction
  endclass

endpackage
