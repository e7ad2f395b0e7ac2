-- Message model of the session table engine. Units (issue, ways, collect,
-- hazard, scanner, walk, event FIFO) exchange commands, returns and lock and
-- event messages with no timing beyond the order of each channel, so every
-- interleaving of unit steps is explored. A message that its receiver does
-- not expect in its current state is an error.

const
  WAYS: 2;
  ROWS: 2;
  KEYS: 3;
  MAX_REQ: 3;
  LOCKS: 2;
  EVT_PLACES: 1;
  SPINE: 3;
  CQ_SIZE: 7;

  -- Deliberate faults for model-faults, 0 in normal runs:
  -- 1 a completion command waits for locks, 2 walk takes rows held by others
  FAULT: 0;

type
  KeyT: 0..KEYS;
  WayT: 0..WAYS-1;
  RowT: 0..ROWS-1;
  CtxT: 0..MAX_REQ-1;
  LockT: 0..LOCKS-1;

  Op: enum { CMD_PROBE, CMD_TOUCH, CMD_WRITE, CMD_CLEAR, CMD_READ, CMD_SCAN };
  Unit: enum { U_REQUEST, U_SCAN, U_WALK };

  Msg: record
    op: Op;
    unit: Unit;
    ctx: CtxT;
    key: KeyT;
    way: WayT;
    row: RowT;
    last: boolean;
    rows: array [WayT] of KeyT;
    flagged: boolean;
  end;

  Channel: array [0..SPINE-1] of Msg;

  Entry: record
    used: boolean;
    full: boolean;
    row: array [WayT] of RowT;
    held: array [WayT] of boolean;
  end;

  ReqOp: enum { LOOKUP, INSERT, DELETE };
  ReqPhase: enum { R_IDLE, R_QUEUED, R_PROBE, R_WRITE, R_WALK, R_DONE };
  Request: record
    phase: ReqPhase;
    op: ReqOp;
    key: KeyT;
    lock: LockT;
    answered: boolean;
  end;

  WalkPhase: enum { W_IDLE, W_CHOOSE, W_READ, W_PROBE_READY, W_PROBE, W_MOVE };
  ScanPhase: enum { S_IDLE, S_READY, S_SCAN, S_FOLLOW };

var
  table: array [WayT] of array [RowT] of KeyT;

  spine_count: 0..SPINE;
  spine: Channel;
  ret_count: 0..SPINE;
  ret: Channel;
  cq_count: 0..CQ_SIZE;
  cq: array [0..CQ_SIZE-1] of Msg;

  locks: array [LockT] of Entry;
  walk_lock: Entry;
  req: array [CtxT] of Request;
  accepted: 0..MAX_REQ;

  walk_phase: WalkPhase;
  walk_x: CtxT;
  walk_way: WayT;
  walk_victim: KeyT;
  walk_dest: WayT;

  scan_phase: ScanPhase;
  scan_pos: 0..WAYS*ROWS-1;
  scan_lock: LockT;
  scan_left: 0..2;
  scan_reads: 0..1;

  evt_count: 0..EVT_PLACES;
  evt_reserved: 0..EVT_PLACES;
  balance: array [1..KEYS] of -1..1;
  transit: KeyT;
  rest: boolean;

function HashRow(k: KeyT; w: WayT): RowT;
begin
  if w = 0 then return (k - 1) / 2; else return (k - 1) % 2; endif;
end;

function Copies(k: KeyT): 0..WAYS*ROWS;
var n: 0..WAYS*ROWS;
begin
  n := 0;
  for w: WayT do for r: RowT do
    if table[w][r] = k then n := n + 1; endif;
  end; end;
  return n;
end;

function Held(w: WayT; r: RowT): boolean;
begin
  return (exists e: LockT do locks[e].used & locks[e].held[w] & locks[e].row[w] = r end)
       | (walk_lock.used & walk_lock.held[w] & walk_lock.row[w] = r);
end;

function KeyHeld(k: KeyT): boolean;
begin
  return exists w: WayT do Held(w, HashRow(k, w)) end;
end;

function SameRowsLocked(k: KeyT): boolean;
begin
  return (exists e: LockT do locks[e].used & locks[e].full &
            forall w: WayT do locks[e].row[w] = HashRow(k, w) end end)
       | (walk_lock.used & forall w: WayT do walk_lock.row[w] = HashRow(k, w) end);
end;

function FreeLock(): boolean;
begin
  return exists e: LockT do !locks[e].used end;
end;

function Head(): 0..MAX_REQ;
begin
  for c: CtxT do
    if req[c].phase = R_QUEUED then return c; endif;
  end;
  return MAX_REQ;
end;

function Quiescent(): boolean;
begin
  return spine_count = 0 & ret_count = 0 & cq_count = 0 & walk_phase = W_IDLE
       & scan_phase = S_IDLE & scan_reads = 0 & evt_count = 0 & evt_reserved = 0
       & (forall c: CtxT do req[c].phase = R_IDLE | req[c].phase = R_DONE end);
end;

function Finished(): boolean;
begin
  return Quiescent() & accepted = MAX_REQ;
end;

procedure Push(var q: Channel; var n: 0..SPINE; m: Msg);
begin
  assert n < SPINE "channel overflow";
  q[n] := m;
  n := n + 1;
end;

procedure Pop(var q: Channel; var n: 0..SPINE);
begin
  for i: 0..SPINE-2 do
    if i + 1 < n then q[i] := q[i + 1]; endif;
  end;
  n := n - 1;
  undefine q[n];
end;

procedure CqPush(m: Msg);
begin
  assert cq_count < CQ_SIZE "completion queue overflow";
  cq[cq_count] := m;
  cq_count := cq_count + 1;
end;

procedure CqPop();
begin
  for i: 0..CQ_SIZE-2 do
    if i + 1 < cq_count then cq[i] := cq[i + 1]; endif;
  end;
  cq_count := cq_count - 1;
  undefine cq[cq_count];
end;

procedure NewMsg(var m: Msg; op: Op; unit: Unit);
begin
  undefine m;
  m.op := op;
  m.unit := unit;
  m.last := false;
end;

-- Hazard unit: lock take and free messages
procedure Take(var e: Entry; k: KeyT; mark_all: boolean);
var held: array [WayT] of boolean;
begin
  for w: WayT do held[w] := mark_all | !Held(w, HashRow(k, w)); end;
  e.used := true;
  e.full := true;
  for w: WayT do
    e.row[w] := HashRow(k, w);
    e.held[w] := held[w];
  end;
end;

procedure Free(var e: Entry);
begin
  assert e.used "lock freed that is not held";
  undefine e;
  e.used := false;
end;

-- Event FIFO: an event without a reserved place is refused
procedure Reserve();
begin
  assert evt_count + evt_reserved < EVT_PLACES "event place reserved without room";
  evt_reserved := evt_reserved + 1;
end;

procedure Event(k: KeyT);
begin
  assert evt_reserved > 0 "event without a reserved place";
  evt_reserved := evt_reserved - 1;
  evt_count := evt_count + 1;
  balance[k] := balance[k] - 1;
end;

procedure Answer(c: CtxT);
begin
  assert !req[c].answered "second response to one request";
  req[c].answered := true;
end;

procedure Done(c: CtxT);
begin
  req[c].phase := R_DONE;
  undefine req[c].op;
  undefine req[c].key;
  undefine req[c].lock;
end;

function OwnerHolds(m: Msg): boolean;
begin
  switch m.unit
  case U_REQUEST:
    return locks[req[m.ctx].lock].held[m.way] & locks[req[m.ctx].lock].row[m.way] = m.row;
  case U_SCAN:
    return locks[scan_lock].held[m.way] & locks[scan_lock].row[m.way] = m.row;
  case U_WALK:
    return (locks[req[walk_x].lock].held[m.way] & locks[req[walk_x].lock].row[m.way] = m.row)
         | (walk_lock.held[m.way] & walk_lock.row[m.way] = m.row);
  endswitch;
end;

function WalkUsable(w: WayT; r: RowT): boolean;
begin
  return FAULT = 2 | (walk_lock.used & walk_lock.held[w] & walk_lock.row[w] = r);
end;

procedure CheckOrder(c: CtxT; k: KeyT);
begin
  for d: CtxT do
    if d < c & req[d].phase != R_IDLE & req[d].phase != R_DONE then
      if req[d].key = k & req[d].op != LOOKUP then
        error "request overtook an earlier write of its key";
      endif;
    endif;
  end;
end;

procedure FinishWalk();
begin
  Free(locks[req[walk_x].lock]);
  if walk_lock.used then Free(walk_lock); endif;
  undefine walk_x;
  undefine walk_way;
  undefine walk_victim;
  undefine walk_dest;
  walk_phase := W_IDLE;
end;

-- Parser
rule "parser sends a request"
  accepted < MAX_REQ & Head() = MAX_REQ
==>
begin
  -- the request itself is chosen by the rule below
  req[accepted].phase := R_QUEUED;
  req[accepted].answered := false;
  accepted := accepted + 1;
end;

ruleset c: CtxT; op: ReqOp; k: 1..KEYS do
rule "request contents"
  req[c].phase = R_QUEUED & isundefined(req[c].key)
==>
begin
  req[c].op := op;
  req[c].key := k;
end;
end;

-- Issue: completion commands first, never checking locks
rule "issue completion command"
  spine_count < SPINE & cq_count > 0 & !(FAULT = 1 & cq[0].op = CMD_TOUCH & KeyHeld(cq[0].key))
==>
var m: Msg;
begin
  m := cq[0];
  if m.op != CMD_TOUCH then
    assert OwnerHolds(m) "command to a row its owner does not hold";
  endif;
  CqPop();
  Push(spine, spine_count, m);
  if m.last then
    switch m.unit
    case U_REQUEST: Free(locks[req[m.ctx].lock]);
    case U_SCAN:
    case U_WALK: FinishWalk();
    endswitch;
  endif;
  if m.unit = U_SCAN then
    scan_left := scan_left - 1;
    if scan_left = 0 then
      Free(locks[scan_lock]);
      undefine scan_lock;
      undefine scan_left;
      scan_phase := S_IDLE;
    endif;
  endif;
end;

rule "issue request"
  spine_count < SPINE & cq_count = 0 & Head() != MAX_REQ & !isundefined(req[Head()].key)
  & ((req[Head()].op = LOOKUP & !SameRowsLocked(req[Head()].key))
     | (!KeyHeld(req[Head()].key) & FreeLock()
        & (req[Head()].op = INSERT | evt_count + evt_reserved < EVT_PLACES)))
==>
var h: CtxT; m: Msg; e: LockT;
begin
  h := Head();
  if req[h].op != LOOKUP then
    e := 0;
    while locks[e].used do e := e + 1; endwhile;
    Take(locks[e], req[h].key, true);
    req[h].lock := e;
    if req[h].op = DELETE then Reserve(); endif;
  endif;
  NewMsg(m, CMD_PROBE, U_REQUEST);
  m.ctx := h;
  m.key := req[h].key;
  Push(spine, spine_count, m);
  req[h].phase := R_PROBE;
end;

rule "scanner wakes"
  scan_phase = S_IDLE & !Finished()
==>
begin
  scan_phase := S_READY;
end;

rule "issue scan step"
  spine_count < SPINE & cq_count = 0 & scan_phase = S_READY & evt_count + evt_reserved < EVT_PLACES & FreeLock()
  & !Held(scan_pos % WAYS, scan_pos / WAYS)
==>
var m: Msg; e: LockT;
begin
  e := 0;
  while locks[e].used do e := e + 1; endwhile;
  locks[e].used := true;
  locks[e].full := false;
  for w: WayT do locks[e].held[w] := false; end;
  locks[e].held[scan_pos % WAYS] := true;
  locks[e].row[scan_pos % WAYS] := scan_pos / WAYS;
  scan_lock := e;
  Reserve();
  NewMsg(m, CMD_SCAN, U_SCAN);
  m.way := scan_pos % WAYS;
  m.row := scan_pos / WAYS;
  Push(spine, spine_count, m);
  scan_pos := (scan_pos + 1) % (WAYS * ROWS);
  scan_phase := S_SCAN;
end;

rule "issue walk probe"
  spine_count < SPINE & cq_count = 0 & walk_phase = W_PROBE_READY
==>
var m: Msg;
begin
  Take(walk_lock, walk_victim, FAULT = 2);
  NewMsg(m, CMD_PROBE, U_WALK);
  m.key := walk_victim;
  Push(spine, spine_count, m);
  walk_phase := W_PROBE;
end;

-- Ways: one command at a time, in spine order
ruleset aged: boolean do
rule "way executes a command"
  spine_count > 0 & ret_count < SPINE & (aged -> spine[0].op = CMD_SCAN)
==>
var m: Msg; old: KeyT;
begin
  m := spine[0];
  Pop(spine, spine_count);
  switch m.op
  case CMD_PROBE:
    for w: WayT do m.rows[w] := table[w][HashRow(m.key, w)]; end;
    if m.unit = U_REQUEST then CheckOrder(m.ctx, m.key); endif;
    Push(ret, ret_count, m);
  case CMD_READ:
    m.key := table[m.way][m.row];
    Push(ret, ret_count, m);
  case CMD_SCAN:
    m.key := table[m.way][m.row];
    m.flagged := aged & m.key != 0;
    Push(ret, ret_count, m);
  case CMD_WRITE:
    old := table[m.way][m.row];
    table[m.way][m.row] := m.key;
    if old != 0 & old != m.key then
      assert Copies(old) > 0 "session lost";
    endif;
    if m.unit = U_REQUEST then CheckOrder(m.ctx, m.key); Done(m.ctx); endif;
    if m.unit = U_WALK & m.last then transit := 0; Done(m.ctx); endif;
  case CMD_CLEAR:
    old := table[m.way][m.row];
    assert old = m.key "removal of another session";
    table[m.way][m.row] := 0;
    assert Copies(old) = 0 "removal left a copy";
    balance[old] := balance[old] + 1;
    if m.unit = U_REQUEST then CheckOrder(m.ctx, m.key); Done(m.ctx); endif;
  case CMD_TOUCH:
  endswitch;
end;
end;

-- Collect: every return must be one that its owner is waiting for
rule "collect a return"
  ret_count > 0
==>
var m: Msg; n: Msg; found: boolean; c: CtxT;
begin
  m := ret[0];
  Pop(ret, ret_count);
  switch m.unit
  case U_REQUEST:
    c := m.ctx;
    if req[c].phase != R_PROBE | m.op != CMD_PROBE then error "unexpected request return"; endif;
    found := exists w: WayT do m.rows[w] = m.key end;
    switch req[c].op
    case LOOKUP:
      Answer(c);
      if found then
        NewMsg(n, CMD_TOUCH, U_REQUEST);
        n.key := m.key;
        CqPush(n);
      endif;
      Done(c);
    case INSERT:
      if found then
        Answer(c);
        Free(locks[req[c].lock]);
        Done(c);
      elsif exists w: WayT do m.rows[w] = 0 end then
        Answer(c);
        NewMsg(n, CMD_WRITE, U_REQUEST);
        n.ctx := c;
        n.key := m.key;
        n.last := true;
        for w := WAYS-1 to 0 by -1 do
          if m.rows[w] = 0 then n.way := w; n.row := HashRow(m.key, w); endif;
        end;
        CqPush(n);
        req[c].phase := R_WRITE;
      elsif walk_phase = W_IDLE then
        walk_phase := W_CHOOSE;
        walk_x := c;
        req[c].phase := R_WALK;
      else
        -- one walk at a time; a second full insert answers FULL here to
        -- keep the model small
        Answer(c);
        Free(locks[req[c].lock]);
        Done(c);
      endif;
    case DELETE:
      Answer(c);
      if found then
        NewMsg(n, CMD_CLEAR, U_REQUEST);
        n.ctx := c;
        n.key := m.key;
        n.last := true;
        for w := WAYS-1 to 0 by -1 do
          if m.rows[w] = m.key then n.way := w; n.row := HashRow(m.key, w); endif;
        end;
        CqPush(n);
        Event(m.key);
        req[c].phase := R_WRITE;
      else
        evt_reserved := evt_reserved - 1;
        Free(locks[req[c].lock]);
        Done(c);
      endif;
    endswitch;

  case U_SCAN:
    if m.op = CMD_SCAN & scan_phase = S_SCAN then
      if m.flagged then
        NewMsg(n, CMD_READ, U_SCAN);
        n.way := m.way;
        n.row := m.row;
        CqPush(n);
        NewMsg(n, CMD_CLEAR, U_SCAN);
        n.way := m.way;
        n.row := m.row;
        n.key := m.key;
        CqPush(n);
        scan_left := 2;
        scan_reads := scan_reads + 1;
        scan_phase := S_FOLLOW;
      else
        evt_reserved := evt_reserved - 1;
        Free(locks[scan_lock]);
        undefine scan_lock;
        scan_phase := S_IDLE;
      endif;
    elsif m.op = CMD_READ & scan_reads > 0 then
      -- the read returns after its step has freed the row, so its event
      -- place, not the step, carries it
      assert m.key != 0 "scan read an empty slot";
      scan_reads := scan_reads - 1;
      Event(m.key);
    else
      error "unexpected scan return";
    endif;

  case U_WALK:
    if m.op = CMD_READ & walk_phase = W_READ then
      assert m.key != 0 "walk victim slot empty";
      walk_victim := m.key;
      walk_phase := W_PROBE_READY;
    elsif m.op = CMD_PROBE & walk_phase = W_PROBE then
      found := false;
      for w: WayT do
        if !found & w != walk_way & m.rows[w] = 0 & WalkUsable(w, HashRow(m.key, w)) then
          found := true;
          walk_dest := w;
        endif;
      end;
      if found then
        NewMsg(n, CMD_READ, U_WALK);
        n.way := walk_way;
        n.row := HashRow(req[walk_x].key, walk_way);
        CqPush(n);
        walk_phase := W_MOVE;
      else
        c := walk_x;
        Answer(c);
        FinishWalk();
        Done(c);
      endif;
    elsif m.op = CMD_READ & walk_phase = W_MOVE then
      assert m.key = walk_victim "walk read a different session";
      transit := walk_victim;
      NewMsg(n, CMD_WRITE, U_WALK);
      n.key := walk_victim;
      n.way := walk_dest;
      n.row := HashRow(walk_victim, walk_dest);
      CqPush(n);
      NewMsg(n, CMD_WRITE, U_WALK);
      n.ctx := walk_x;
      n.key := req[walk_x].key;
      n.way := walk_way;
      n.row := HashRow(req[walk_x].key, walk_way);
      n.last := true;
      CqPush(n);
      Answer(walk_x);
    else
      error "unexpected walk return";
    endif;
  endswitch;
end;

ruleset w: WayT do
rule "walk picks a victim"
  walk_phase = W_CHOOSE
==>
var m: Msg;
begin
  walk_way := w;
  NewMsg(m, CMD_READ, U_WALK);
  m.way := w;
  m.row := HashRow(req[walk_x].key, w);
  CqPush(m);
  walk_phase := W_READ;
end;
end;

rule "consumer takes an event"
  evt_count > 0
==>
begin
  evt_count := evt_count - 1;
end;

rule "finished"
  Finished()
==>
begin
  rest := !rest;
end;

ruleset p1: 0..WAYS; p2: 0..WAYS; p3: 0..WAYS; start: 0..WAYS*ROWS-1 do
startstate "table contents"
var place: array [1..KEYS] of 0..WAYS; clash: boolean;
begin
  for w: WayT do for r: RowT do table[w][r] := 0; end; end;
  place[1] := p1;
  place[2] := p2;
  place[3] := p3;
  clash := false;
  for k: 1..KEYS do
    if place[k] != 0 then
      if table[place[k] - 1][HashRow(k, place[k] - 1)] != 0 then clash := true; endif;
      table[place[k] - 1][HashRow(k, place[k] - 1)] := k;
    endif;
  end;
  if clash then
    for w: WayT do for r: RowT do table[w][r] := 0; end; end;
  endif;
  spine_count := 0;
  undefine spine;
  ret_count := 0;
  undefine ret;
  cq_count := 0;
  undefine cq;
  for e: LockT do undefine locks[e]; locks[e].used := false; end;
  undefine walk_lock;
  walk_lock.used := false;
  for c: CtxT do undefine req[c]; req[c].phase := R_IDLE; end;
  accepted := 0;
  walk_phase := W_IDLE;
  undefine walk_x;
  undefine walk_way;
  undefine walk_victim;
  undefine walk_dest;
  scan_phase := S_IDLE;
  scan_pos := start;
  scan_reads := 0;
  undefine scan_lock;
  undefine scan_left;
  evt_count := 0;
  evt_reserved := 0;
  for k: 1..KEYS do balance[k] := 0; end;
  transit := 0;
  rest := false;
end;
end;

invariant "one lock holder per row"
  forall w: WayT do forall r: RowT do
    (forall e: LockT do forall f: LockT do
       (e != f & locks[e].used & locks[f].used & locks[e].held[w] & locks[f].held[w])
         -> (locks[e].row[w] != r | locks[f].row[w] != r) end end)
    & (forall e: LockT do
       (locks[e].used & walk_lock.used & locks[e].held[w] & walk_lock.held[w])
         -> (locks[e].row[w] != r | walk_lock.row[w] != r) end)
  end end;

invariant "no duplicate beyond the walk's transient copy"
  forall k: 1..KEYS do Copies(k) <= 1 | (Copies(k) = 2 & transit = k) end;

invariant "every request answered once"
  Quiescent() -> forall c: CtxT do req[c].phase = R_DONE -> req[c].answered end;

invariant "one event per removed session"
  Quiescent() -> forall k: 1..KEYS do balance[k] = 0 end;
