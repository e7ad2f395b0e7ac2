-- Cycle model of the session table pipeline: issue, way round trip, lock
-- table, completion queue, displacement walk, scanner and event FIFO.
-- One rule is one clock cycle. Its parameters are the environment's choices
-- for that cycle, and the walk's victim choice is a rule of its own that
-- fires between cycles.

const
  WAYS: 2;
  ROWS: 2;
  BANKS: 1;
  KEYS: 3;
  MAX_REQ: 2;
  DEPTH: 3;
  MEM: 1;
  REQ_LOCKS: 3;
  WALK_STEPS: 2;
  INSERT_LIMIT: 2;
  EVT_PLACES: 1;
  CQ_SIZE: 6;
  INQ_SIZE: 1;
  MAX_NOW: 1;
  TIMEOUT: 1;

  -- Deliberate faults for model-faults, 0 in normal runs:
  -- 1 TOUCH checks locks, 2 walk uses rows held by others, 3 no generation
  -- rewrite of sweep survivors, 4 walk moves the word of its search read,
  -- 5 delete emits no event, 6 walk starts while its event place is taken
  FAULT: 0;

type
  KeyT: 0..KEYS;
  WayT: 0..WAYS-1;
  RowT: 0..ROWS-1;
  BankT: 0..BANKS-1;
  CtxT: 0..MAX_REQ-1;
  BitT: 0..1;
  StampT: 0..MAX_NOW;
  StepT: 1..WALK_STEPS;
  LockT: 0..REQ_LOCKS-1;
  PosT: 0..WAYS*ROWS-1;

  Slot: record
    key: KeyT;
    gen: BitT;
    stamp: StampT;
  end;
  RowData: array [BankT] of Slot;

  CmdOp: enum { CMD_PROBE, CMD_TOUCH, CMD_WRITE, CMD_WRITE_KEY, CMD_CLEAR, CMD_READ, CMD_SCAN };
  Owner: enum { BY_REQUEST, BY_SCAN, BY_WALK };
  Mark: enum { M_NONE, M_AGED, M_BULK, M_KEEP };

  Cmd: record
    op: CmdOp;
    owner: Owner;
    ctx: CtxT;
    key: KeyT;
    way: WayT;
    row: RowT;
    bank: BankT;
    data: Slot;
    last: boolean;
    step: StepT;
    mark: Mark;
    probe: array [WayT] of RowData;
    scan: array [BankT] of Mark;
  end;

  Entry: record
    used: boolean;
    owner: Owner;
    ctx: CtxT;
    full: boolean;
    row: array [WayT] of RowT;
    held: array [WayT] of boolean;
  end;

  ReqOp: enum { LOOKUP, INSERT, DELETE, BULK };
  ReqPhase: enum { R_IDLE, R_QUEUED, R_PROBE, R_WRITE, R_WAIT_WALK, R_WALK, R_DONE };
  Request: record
    phase: ReqPhase;
    op: ReqOp;
    key: KeyT;
    gen: BitT;
    lock: LockT;
    probed: boolean;
    stable: boolean;
  end;

  WalkPhase: enum { W_IDLE, W_CHOOSE, W_READ, W_PROBE_READY, W_PROBE, W_EXEC };
  PathStep: record
    way: WayT;
    row: RowT;
    bank: BankT;
    key: KeyT;
    data: Slot;
  end;

  ScanPhase: enum { S_IDLE, S_READY, S_SCAN, S_FOLLOW };

var
  table: array [WayT] of array [RowT] of RowData;
  now: StampT;
  gen: BitT;

  pipe_valid: array [0..DEPTH-1] of boolean;
  pipe: array [0..DEPTH-1] of Cmd;
  cq_count: 0..CQ_SIZE;
  cq: array [0..CQ_SIZE-1] of Cmd;

  locks: array [LockT] of Entry;
  walk_locks: array [StepT] of Entry;

  req: array [CtxT] of Request;
  accepted: 0..MAX_REQ;

  walk_phase: WalkPhase;
  walk_x: CtxT;
  walk_k: StepT;
  walk_path: array [StepT] of PathStep;
  walk_dest: PathStep;
  walk_cleared: boolean;
  walk_moves: 0..WALK_STEPS;

  scan_phase: ScanPhase;
  scan_pos: PosT;
  scan_lock: LockT;
  scan_left: 0..2*BANKS;
  scan_sweep: boolean;
  scan_newgen: BitT;

  bulk_valid: boolean;
  bulk_active: boolean;
  bulk_left: 0..WAYS*ROWS;
  bulk_key: KeyT;
  bulk_ctx: CtxT;

  evt_count: 0..EVT_PLACES;
  evt_reserved: 0..EVT_PLACES;
  walk_evt: 0..1;

  -- check-only state
  refresh: array [1..KEYS] of StampT;
  balance: array [1..KEYS] of -2..2;
  transit: array [1..KEYS] of boolean;
  early: array [1..KEYS] of boolean;
  rest: boolean;

-- Hash: key 1 (0,0), key 2 (0,1), key 3 (1,0), key 4 (1,1) as (way 0 row,
-- way 1 row), so keys 1 and 2 share a way-0 row and keys 1 and 3 a way-1 row
function HashRow(k: KeyT; w: WayT): RowT;
begin
  if w = 0 then
    return (k - 1) / 2;
  else
    return (k - 1) % 2;
  endif;
end;

function Copies(k: KeyT): 0..WAYS*ROWS*BANKS;
var n: 0..WAYS*ROWS*BANKS;
begin
  n := 0;
  for w: WayT do for r: RowT do for b: BankT do
    if table[w][r][b].key = k then n := n + 1; endif;
  end; end; end;
  return n;
end;

function HeldByRequest(w: WayT; r: RowT): boolean;
begin
  return exists e: LockT do locks[e].used & locks[e].held[w] & locks[e].row[w] = r end;
end;

function HeldByWalk(w: WayT; r: RowT): boolean;
begin
  return exists s: StepT do walk_locks[s].used & walk_locks[s].held[w] & walk_locks[s].row[w] = r end;
end;

function HeldByAny(w: WayT; r: RowT): boolean;
begin
  return HeldByRequest(w, r) | HeldByWalk(w, r);
end;

function AnyRowHeld(k: KeyT): boolean;
begin
  return exists w: WayT do HeldByAny(w, HashRow(k, w)) end;
end;

-- A row the walk may use: its own, or one of the walking insert's
function WalkUsable(w: WayT; r: RowT): boolean;
var e: LockT;
begin
  if FAULT = 2 then return true; endif;
  if HeldByWalk(w, r) then return true; endif;
  e := req[walk_x].lock;
  return locks[e].held[w] & locks[e].row[w] = r;
end;

function SameRowsLocked(k: KeyT): boolean;
begin
  return (exists e: LockT do locks[e].used & locks[e].full &
            forall w: WayT do locks[e].row[w] = HashRow(k, w) end end)
       | (exists s: StepT do walk_locks[s].used &
            forall w: WayT do walk_locks[s].row[w] = HashRow(k, w) end end);
end;

function CurrentItem(): KeyT;
begin
  if walk_k = 1 then
    return req[walk_x].key;
  else
    return walk_path[walk_k - 1].key;
  endif;
end;

function OnPath(w: WayT; r: RowT; b: BankT): boolean;
begin
  return exists s: StepT do
    s < walk_k & walk_path[s].way = w & walk_path[s].row = r & walk_path[s].bank = b
  end;
end;

function ArrivalOp(a: 1..4*KEYS): ReqOp;
begin
  switch (a - 1) / KEYS
  case 0: return LOOKUP;
  case 1: return INSERT;
  case 2: return DELETE;
  else return BULK;
  endswitch;
end;

function FreeLock(): boolean;
begin
  return exists e: LockT do !locks[e].used end;
end;

function EventRoom(n: 0..EVT_PLACES): boolean;
begin
  return evt_count + evt_reserved + n <= EVT_PLACES;
end;

function InsertsInFlight(): 0..MAX_REQ;
var n: 0..MAX_REQ;
begin
  n := 0;
  for c: CtxT do
    if req[c].phase = R_PROBE | req[c].phase = R_WRITE | req[c].phase = R_WAIT_WALK | req[c].phase = R_WALK then
      if req[c].op = INSERT then n := n + 1; endif;
    endif;
  end;
  return n;
end;

function HeadRequest(): 0..MAX_REQ;
begin
  for c: CtxT do
    if req[c].phase = R_QUEUED then return c; endif;
  end;
  return MAX_REQ;
end;

function Waiting(): 0..MAX_REQ;
var n: 0..MAX_REQ;
begin
  n := 0;
  for c: CtxT do
    if req[c].phase = R_QUEUED then n := n + 1; endif;
  end;
  return n;
end;

function RequestReady(): boolean;
var h: 0..MAX_REQ;
begin
  h := HeadRequest();
  if h = MAX_REQ then return false; endif;
  switch req[h].op
  case LOOKUP:
    return !SameRowsLocked(req[h].key);
  case INSERT:
    return !AnyRowHeld(req[h].key) & FreeLock() & InsertsInFlight() < INSERT_LIMIT;
  case DELETE:
    return !AnyRowHeld(req[h].key) & FreeLock() & EventRoom(1);
  case BULK:
    return bulk_active | InsertsInFlight() = 0;
  endswitch;
end;

function ScanWay(): WayT;
begin
  return scan_pos % WAYS;
end;

function ScanRow(): RowT;
begin
  return scan_pos / WAYS;
end;

function ScanReady(): boolean;
begin
  return scan_phase = S_READY & EventRoom(BANKS) & FreeLock() & !HeldByAny(ScanWay(), ScanRow());
end;

function StarterReady(p: 0..2): boolean;
begin
  switch p
  case 0: return RequestReady();
  case 1: return walk_phase = W_PROBE_READY;
  case 2: return ScanReady();
  endswitch;
end;

function Quiescent(): boolean;
begin
  return cq_count = 0 & walk_phase = W_IDLE & scan_phase = S_IDLE & !bulk_active
       & evt_count = 0 & evt_reserved = 0 & walk_evt = 0
       & (forall i: 0..DEPTH-1 do !pipe_valid[i] end)
       & (forall c: CtxT do req[c].phase = R_IDLE | req[c].phase = R_DONE end);
end;

function AnyAged(): boolean;
begin
  return exists w: WayT do exists r: RowT do exists b: BankT do
    table[w][r][b].key != 0 & now - table[w][r][b].stamp >= TIMEOUT
  end end end;
end;

-- Nothing in flight and nothing left for the environment to do
function Finished(): boolean;
begin
  return Quiescent() & accepted = MAX_REQ & now = MAX_NOW & !AnyAged();
end;

procedure CqPush(c: Cmd);
begin
  assert cq_count < CQ_SIZE "completion queue overflow";
  cq[cq_count] := c;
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

procedure Emit(k: KeyT);
begin
  assert evt_reserved > 0 "event without a reserved place";
  evt_reserved := evt_reserved - 1;
  evt_count := evt_count + 1;
  balance[k] := balance[k] - 1;
end;

procedure FinishRequest(c: CtxT);
begin
  req[c].phase := R_DONE;
  undefine req[c].op;
  undefine req[c].key;
  undefine req[c].gen;
  undefine req[c].lock;
  undefine req[c].probed;
  undefine req[c].stable;
end;

procedure FreeEntry(var e: Entry);
begin
  undefine e;
  e.used := false;
end;

procedure ReleaseWalk();
begin
  FreeEntry(locks[req[walk_x].lock]);
  for s: StepT do FreeEntry(walk_locks[s]); end;
  undefine walk_x;
  undefine walk_k;
  undefine walk_path;
  undefine walk_dest;
  undefine walk_cleared;
  undefine walk_moves;
  walk_phase := W_IDLE;
end;

procedure FinishScanStep();
begin
  FreeEntry(locks[scan_lock]);
  if scan_sweep & bulk_left = 0 then
    bulk_active := false;
    undefine bulk_left;
  endif;
  undefine scan_lock;
  undefine scan_left;
  undefine scan_sweep;
  undefine scan_newgen;
  scan_phase := S_IDLE;
end;

-- Owner of a single-slot command must hold its row when it issues
function OwnerHolds(c: Cmd): boolean;
var e: LockT;
begin
  switch c.owner
  case BY_REQUEST:
    e := req[c.ctx].lock;
    return locks[e].used & locks[e].held[c.way] & locks[e].row[c.way] = c.row;
  case BY_SCAN:
    return locks[scan_lock].held[c.way] & locks[scan_lock].row[c.way] = c.row;
  case BY_WALK:
    e := req[walk_x].lock;
    return (locks[e].held[c.way] & locks[e].row[c.way] = c.row) | HeldByWalk(c.way, c.row);
  endswitch;
end;

procedure SlotCmd(var c: Cmd; op: CmdOp; owner: Owner; w: WayT; r: RowT; b: BankT);
begin
  undefine c;
  c.op := op;
  c.owner := owner;
  c.way := w;
  c.row := r;
  c.bank := b;
  c.last := false;
  c.mark := M_NONE;
end;

-- Side effects of a completion command leaving the queue
procedure CompletionIssued(c: Cmd);
begin
  if c.op != CMD_TOUCH then
    assert OwnerHolds(c) "command to a row its owner does not hold";
  endif;
  switch c.owner
  case BY_REQUEST:
    if c.last then FreeEntry(locks[req[c.ctx].lock]); endif;
  case BY_SCAN:
    scan_left := scan_left - 1;
    if scan_left = 0 & scan_phase = S_FOLLOW then FinishScanStep(); endif;
  case BY_WALK:
    if c.last then ReleaseWalk(); endif;
  endswitch;
end;

-- Check that a request on key k meets every earlier request on k done
procedure CheckOrder(c: CtxT; k: KeyT);
begin
  for d: CtxT do
    if d < c & req[d].phase != R_DONE & req[d].phase != R_IDLE then
      if req[d].key = k then
        if req[d].op = LOOKUP then
          assert req[d].probed "request overtook an earlier lookup of its key";
        elsif req[d].op != BULK then
          error "request overtook an earlier write of its key";
        endif;
      endif;
    endif;
  end;
end;

procedure Removed(k: KeyT);
begin
  assert Copies(k) = 0 "removal left a copy";
  balance[k] := balance[k] + 1;
  refresh[k] := 0;
  early[k] := false;
  for c: CtxT do
    if req[c].phase != R_IDLE & req[c].phase != R_DONE then
      if req[c].op = LOOKUP & req[c].key = k then req[c].stable := false; endif;
    endif;
  end;
end;

-- Way memory access at stage MEM
procedure Memory(var c: Cmd);
var old: Slot; r: RowT;
begin
  switch c.op
  case CMD_PROBE:
    for w: WayT do c.probe[w] := table[w][HashRow(c.key, w)]; end;
    if c.owner = BY_REQUEST then
      CheckOrder(c.ctx, c.key);
      req[c.ctx].probed := true;
      if req[c.ctx].op = LOOKUP & req[c.ctx].stable then
        assert Copies(c.key) > 0 "lookup missed a session stored throughout";
      endif;
    endif;
  case CMD_TOUCH:
    for w: WayT do
      r := HashRow(c.key, w);
      for b: BankT do
        if table[w][r][b].key = c.key then table[w][r][b].stamp := c.data.stamp; endif;
      end;
    end;
  case CMD_READ:
    c.data := table[c.way][c.row][c.bank];
  case CMD_SCAN:
    for b: BankT do
      old := table[c.way][c.row][b];
      c.scan[b] := M_NONE;
      if old.key != 0 then
        if c.key != 0 & old.key = c.key & old.gen = c.data.gen then
          c.scan[b] := M_BULK;
        elsif c.data.stamp - old.stamp >= TIMEOUT then
          c.scan[b] := M_AGED;
        elsif c.key != 0 & old.gen = c.data.gen then
          c.scan[b] := M_KEEP;
        endif;
      endif;
    end;
  case CMD_WRITE_KEY:
    assert table[c.way][c.row][c.bank].key = c.key "generation rewrite of another session";
    table[c.way][c.row][c.bank].gen := c.data.gen;
  case CMD_WRITE:
    old := table[c.way][c.row][c.bank];
    if c.owner = BY_REQUEST | c.last then
      early[c.data.key] := bulk_valid & c.ctx < bulk_ctx;
    endif;
    table[c.way][c.row][c.bank] := c.data;
    if old.key != 0 & old.key != c.data.key then
      assert Copies(old.key) > 0 "session lost";
    endif;
    if c.owner = BY_REQUEST then
      CheckOrder(c.ctx, c.data.key);
      FinishRequest(c.ctx);
    elsif c.last then
      CheckOrder(c.ctx, c.data.key);
      FinishRequest(c.ctx);
      for k: 1..KEYS do transit[k] := false; end;
    endif;
  case CMD_CLEAR:
    old := table[c.way][c.row][c.bank];
    assert old.key = c.key "removal of another session";
    undefine table[c.way][c.row][c.bank];
    table[c.way][c.row][c.bank].key := 0;
    if c.mark = M_BULK then
      assert early[old.key] "sweep removed a session inserted after it";
      CheckOrder(bulk_ctx, old.key);
    endif;
    Removed(old.key);
    if c.owner = BY_REQUEST then
      CheckOrder(c.ctx, old.key);
      FinishRequest(c.ctx);
    endif;
  endswitch;
end;

-- Issue of the head request
procedure IssueRequest(var c: Cmd; var has: boolean);
var h: CtxT; e: LockT;
begin
  h := HeadRequest();
  has := false;
  switch req[h].op
  case BULK:
    if bulk_active then
      FinishRequest(h);
    else
      gen := 1 - gen;
      bulk_valid := true;
      bulk_active := true;
      bulk_left := WAYS * ROWS;
      bulk_key := req[h].key;
      bulk_ctx := h;
      for k: 1..KEYS do early[k] := Copies(k) > 0; end;
      FinishRequest(h);
    endif;
    return;
  case INSERT, DELETE:
    e := 0;
    while locks[e].used do e := e + 1; endwhile;
    locks[e].used := true;
    locks[e].owner := BY_REQUEST;
    locks[e].ctx := h;
    locks[e].full := true;
    for w: WayT do
      locks[e].row[w] := HashRow(req[h].key, w);
      locks[e].held[w] := true;
    end;
    req[h].lock := e;
    req[h].gen := gen;
    if req[h].op = DELETE then evt_reserved := evt_reserved + 1; endif;
  else
  endswitch;
  undefine c;
  c.op := CMD_PROBE;
  c.owner := BY_REQUEST;
  c.ctx := h;
  c.key := req[h].key;
  c.last := false;
  c.mark := M_NONE;
  req[h].phase := R_PROBE;
  has := true;
end;

procedure IssueWalkProbe(var c: Cmd);
var v: KeyT; held: array [WayT] of boolean;
begin
  v := walk_path[walk_k].key;
  for w: WayT do held[w] := !HeldByAny(w, HashRow(v, w)); end;
  walk_locks[walk_k].used := true;
  walk_locks[walk_k].owner := BY_WALK;
  walk_locks[walk_k].full := true;
  for w: WayT do
    walk_locks[walk_k].row[w] := HashRow(v, w);
    walk_locks[walk_k].held[w] := held[w];
  end;
  undefine c;
  c.op := CMD_PROBE;
  c.owner := BY_WALK;
  c.key := v;
  c.step := walk_k;
  c.last := false;
  c.mark := M_NONE;
  walk_phase := W_PROBE;
end;

procedure IssueScan(var c: Cmd);
var e: LockT;
begin
  e := 0;
  while locks[e].used do e := e + 1; endwhile;
  locks[e].used := true;
  locks[e].owner := BY_SCAN;
  locks[e].full := false;
  for w: WayT do locks[e].held[w] := false; end;
  locks[e].held[ScanWay()] := true;
  locks[e].row[ScanWay()] := ScanRow();
  scan_lock := e;
  evt_reserved := evt_reserved + BANKS;
  scan_sweep := bulk_active;
  scan_newgen := gen;
  SlotCmd(c, CMD_SCAN, BY_SCAN, ScanWay(), ScanRow(), 0);
  undefine c.bank;
  -- SCAN carries the sweep value in key (0 for none), the old generation
  -- in data.gen and NOW in data.stamp
  if bulk_active then
    c.key := bulk_key;
    bulk_left := bulk_left - 1;
  else
    c.key := 0;
  endif;
  c.data.gen := 1 - gen;
  c.data.stamp := now;
  scan_pos := (scan_pos + 1) % (WAYS * ROWS);
  scan_phase := S_SCAN;
end;

-- Walk execution: read the path from its far end, then move
procedure StartExecution(moves: 0..WALK_STEPS);
var c: Cmd; x: CtxT;
begin
  walk_phase := W_EXEC;
  walk_moves := moves;
  for s: StepT do
    if s <= moves then transit[walk_path[s].key] := true; endif;
  end;
  if moves = 0 then
    x := walk_x;
    SlotCmd(c, CMD_WRITE, BY_WALK, walk_path[1].way, walk_path[1].row, walk_path[1].bank);
    c.data.key := req[x].key;
    c.data.gen := req[x].gen;
    c.data.stamp := now;
    c.ctx := x;
    c.last := true;
    CqPush(c);
  else
    for j := WALK_STEPS to 1 by -1 do
      if j <= moves then
        SlotCmd(c, CMD_READ, BY_WALK, walk_path[j].way, walk_path[j].row, walk_path[j].bank);
        c.step := j;
        CqPush(c);
      endif;
    end;
  endif;
end;

procedure WalkFull();
var x: CtxT;
begin
  x := walk_x;
  ReleaseWalk();
  FinishRequest(x);
end;

procedure WalkReadReturn(c: Cmd);
var v: KeyT; d: Slot; n: Cmd; j: StepT; x: CtxT;
begin
  if walk_phase = W_READ then
    v := c.data.key;
    assert v != 0 "walk victim slot empty";
    if bulk_active & v = bulk_key & c.data.gen != gen then
      walk_evt := walk_evt + 1;
      balance[v] := balance[v] - 1;
      SlotCmd(n, CMD_CLEAR, BY_WALK, c.way, c.row, c.bank);
      n.key := v;
      n.mark := M_BULK;
      CqPush(n);
      walk_cleared := true;
      StartExecution(walk_k - 1);
    else
      walk_path[walk_k].key := v;
      if FAULT = 4 then walk_path[walk_k].data := c.data; endif;
      walk_phase := W_PROBE_READY;
    endif;
    return;
  endif;

  assert walk_phase = W_EXEC "walk read return out of phase";
  j := c.step;
  d := c.data;
  if FAULT = 4 then d := walk_path[j].data; endif;
  assert d.key = walk_path[j].key "walk read a different session";
  if bulk_active & d.gen != gen & d.key != bulk_key then d.gen := gen; endif;
  if j < walk_moves | walk_cleared then
    SlotCmd(n, CMD_WRITE, BY_WALK, walk_path[j + 1].way, walk_path[j + 1].row, walk_path[j + 1].bank);
  else
    SlotCmd(n, CMD_WRITE, BY_WALK, walk_dest.way, walk_dest.row, walk_dest.bank);
  endif;
  n.data := d;
  CqPush(n);
  if j = 1 then
    x := walk_x;
    SlotCmd(n, CMD_WRITE, BY_WALK, walk_path[1].way, walk_path[1].row, walk_path[1].bank);
    n.data.key := req[x].key;
    n.data.gen := req[x].gen;
    n.data.stamp := now;
    n.ctx := x;
    n.last := true;
    CqPush(n);
  endif;
end;

procedure WalkProbeReturn(c: Cmd);
var v: KeyT; cw: WayT; r: RowT; found: boolean;
begin
  assert walk_phase = W_PROBE "walk probe return out of phase";
  v := walk_path[walk_k].key;
  cw := walk_path[walk_k].way;
  found := false;
  for w: WayT do
    r := HashRow(v, w);
    for b: BankT do
      if !found & w != cw & c.probe[w][b].key = 0 & WalkUsable(w, r) then
        found := true;
        walk_dest.way := w;
        walk_dest.row := r;
        walk_dest.bank := b;
      endif;
    end;
  end;
  if found then
    walk_cleared := false;
    StartExecution(walk_k);
  elsif walk_k < WALK_STEPS then
    walk_k := walk_k + 1;
    walk_phase := W_CHOOSE;
  else
    WalkFull();
  endif;
end;

procedure ScanReturn(c: Cmd);
var n: Cmd; flagged: 0..BANKS;
begin
  scan_left := 0;
  flagged := 0;
  for b: BankT do
    switch c.scan[b]
    case M_AGED, M_BULK:
      flagged := flagged + 1;
      SlotCmd(n, CMD_READ, BY_SCAN, c.way, c.row, b);
      n.mark := c.scan[b];
      CqPush(n);
      SlotCmd(n, CMD_CLEAR, BY_SCAN, c.way, c.row, b);
      n.key := table[c.way][c.row][b].key;
      n.mark := c.scan[b];
      CqPush(n);
      scan_left := scan_left + 2;
    case M_KEEP:
      if FAULT != 3 then
        SlotCmd(n, CMD_READ, BY_SCAN, c.way, c.row, b);
        n.mark := M_KEEP;
        CqPush(n);
        scan_left := scan_left + 2;
      endif;
    else
    endswitch;
  end;
  evt_reserved := evt_reserved - (BANKS - flagged);
  if scan_left = 0 then
    FinishScanStep();
  else
    scan_phase := S_FOLLOW;
  endif;
end;

procedure ScanReadReturn(c: Cmd);
var n: Cmd;
begin
  assert c.data.key != 0 "scan read an empty slot";
  if c.mark = M_KEEP then
    SlotCmd(n, CMD_WRITE_KEY, BY_SCAN, c.way, c.row, c.bank);
    n.key := c.data.key;
    n.data.gen := scan_newgen;
    CqPush(n);
  else
    Emit(c.data.key);
  endif;
end;

procedure LookupReturn(c: Cmd);
var k: KeyT; hit: boolean; s: StampT; t: Cmd;
begin
  k := c.key;
  hit := false;
  for w: WayT do for b: BankT do
    if !hit & c.probe[w][b].key = k then
      hit := true;
      s := c.probe[w][b].stamp;
    endif;
  end; end;
  if hit & s != now then
    undefine t;
    t.op := CMD_TOUCH;
    t.owner := BY_REQUEST;
    t.ctx := c.ctx;
    t.key := k;
    t.data.stamp := now;
    t.last := false;
    t.mark := M_NONE;
    CqPush(t);
    if refresh[k] < now then refresh[k] := now; endif;
  endif;
  FinishRequest(c.ctx);
end;

procedure InsertReturn(c: Cmd);
var k: KeyT; x: CtxT; hit: boolean; found: boolean; n: Cmd;
begin
  x := c.ctx;
  k := c.key;
  hit := exists w: WayT do exists b: BankT do c.probe[w][b].key = k end end;
  if hit then
    FreeEntry(locks[req[x].lock]);
    FinishRequest(x);
    return;
  endif;
  found := false;
  for w: WayT do for b: BankT do
    if !found & c.probe[w][b].key = 0 then
      found := true;
      SlotCmd(n, CMD_WRITE, BY_REQUEST, w, HashRow(k, w), b);
      n.ctx := x;
      n.data.key := k;
      n.data.gen := req[x].gen;
      n.data.stamp := now;
      n.last := true;
    endif;
  end; end;
  if found then
    CqPush(n);
    req[x].phase := R_WRITE;
  else
    req[x].phase := R_WAIT_WALK;
  endif;
end;

procedure DeleteReturn(c: Cmd);
var k: KeyT; x: CtxT; found: boolean; n: Cmd;
begin
  x := c.ctx;
  k := c.key;
  found := false;
  for w: WayT do for b: BankT do
    if !found & c.probe[w][b].key = k then
      found := true;
      SlotCmd(n, CMD_CLEAR, BY_REQUEST, w, HashRow(k, w), b);
      n.ctx := x;
      n.key := k;
      n.last := true;
    endif;
  end; end;
  if found then
    CqPush(n);
    if FAULT = 5 then
      evt_reserved := evt_reserved - 1;
    else
      Emit(k);
    endif;
    req[x].phase := R_WRITE;
  else
    evt_reserved := evt_reserved - 1;
    FreeEntry(locks[req[x].lock]);
    FinishRequest(x);
  endif;
end;

procedure Collect(c: Cmd);
begin
  switch c.op
  case CMD_PROBE:
    if c.owner = BY_WALK then
      WalkProbeReturn(c);
    else
      switch req[c.ctx].op
      case LOOKUP: LookupReturn(c);
      case INSERT: InsertReturn(c);
      case DELETE: DeleteReturn(c);
      else error "probe return for a request that sent none";
      endswitch;
    endif;
  case CMD_READ:
    if c.owner = BY_WALK then WalkReadReturn(c); else ScanReadReturn(c); endif;
  case CMD_SCAN:
    assert scan_phase = S_SCAN "scan return out of phase";
    ScanReturn(c);
  else
  endswitch;
end;

function TouchBlocked(): boolean;
begin
  return FAULT = 1 & cq_count > 0 & cq[0].op = CMD_TOUCH & AnyRowHeld(cq[0].key);
end;

ruleset arrive: 0..4*KEYS; pick: 0..2; take: 0..2; tick: boolean; wake: boolean do
rule "cycle"
  walk_phase != W_CHOOSE
  & (arrive = 0 | (accepted < MAX_REQ & Waiting() < INQ_SIZE))
  & (take != 1 | evt_count > 0)
  & (take != 2 | walk_evt > 0)
  & (!tick | now < MAX_NOW)
  & (!wake | (scan_phase = S_IDLE & (bulk_active | AnyAged())))
  & !Finished()
  & ((cq_count > 0 & pick = 0)
     | (cq_count = 0 & (StarterReady(pick) | (pick = 0 & !StarterReady(1) & !StarterReady(2)))))
==>
var issued: Cmd; has: boolean; ret: Cmd; has_ret: boolean; h: CtxT;
begin
  -- issue: completion commands first, then one starting command
  has := false;
  undefine issued;
  if cq_count > 0 then
    if !TouchBlocked() then
      issued := cq[0];
      has := true;
      CqPop();
      CompletionIssued(issued);
    endif;
  elsif StarterReady(pick) then
    switch pick
    case 0: IssueRequest(issued, has);
    case 1: IssueWalkProbe(issued); has := true;
    case 2: IssueScan(issued); has := true;
    endswitch;
  endif;

  -- way pipeline
  has_ret := pipe_valid[DEPTH-1];
  if has_ret then ret := pipe[DEPTH-1]; else undefine ret; endif;
  for i := DEPTH-1 to 1 by -1 do
    pipe_valid[i] := pipe_valid[i-1];
    pipe[i] := pipe[i-1];
  end;
  pipe_valid[0] := has;
  pipe[0] := issued;
  if pipe_valid[MEM] then Memory(pipe[MEM]); endif;
  if !pipe_valid[DEPTH-1] then undefine pipe[DEPTH-1]; endif;

  -- collect
  if has_ret then Collect(ret); endif;

  -- walk start, during a sweep only with the walk's own event place free
  if walk_phase = W_IDLE & (walk_evt = 0 | !bulk_active | FAULT = 6) then
    for c: CtxT do
      if walk_phase = W_IDLE & req[c].phase = R_WAIT_WALK then
        walk_phase := W_CHOOSE;
        walk_x := c;
        walk_k := 1;
        req[c].phase := R_WALK;
      endif;
    end;
  endif;

  -- environment
  if take = 1 then evt_count := evt_count - 1; endif;
  if take = 2 then walk_evt := walk_evt - 1; endif;
  if tick then now := now + 1; endif;
  if wake then scan_phase := S_READY; endif;
  if arrive != 0 then
    h := accepted;
    accepted := accepted + 1;
    req[h].phase := R_QUEUED;
    req[h].op := ArrivalOp(arrive);
    req[h].key := (arrive - 1) % KEYS + 1;
    req[h].probed := false;
    req[h].stable := req[h].op = LOOKUP & Copies(req[h].key) > 0;
  endif;
end;
end;

-- A finished state steps to a twin so that the deadlock check, which flags
-- any state that cannot change, passes only there
rule "finished"
  Finished()
==>
begin
  rest := !rest;
end;

-- Victim choice of a walk step: any full slot in a usable row of the
-- current item, off its own way and off the path
ruleset w: WayT; b: BankT do
rule "walk picks a victim"
  walk_phase = W_CHOOSE
  & (walk_k = 1 | w != walk_path[walk_k - 1].way)
  & WalkUsable(w, HashRow(CurrentItem(), w))
  & !OnPath(w, HashRow(CurrentItem(), w), b)
==>
var c: Cmd;
begin
  walk_path[walk_k].way := w;
  walk_path[walk_k].row := HashRow(CurrentItem(), w);
  walk_path[walk_k].bank := b;
  SlotCmd(c, CMD_READ, BY_WALK, w, walk_path[walk_k].row, b);
  c.step := walk_k;
  CqPush(c);
  walk_phase := W_READ;
end;
end;

rule "walk finds no victim"
  walk_phase = W_CHOOSE
  & !(exists w: WayT do exists b: BankT do
        (walk_k = 1 | w != walk_path[walk_k - 1].way)
        & WalkUsable(w, HashRow(CurrentItem(), w))
        & !OnPath(w, HashRow(CurrentItem(), w), b)
      end end)
==>
begin
  WalkFull();
end;

-- pending: the walk's place still holds a BULK event of an earlier sweep
ruleset p1: 0..WAYS; p2: 0..WAYS; p3: 0..WAYS; start: PosT; pending: boolean do
startstate "table contents"
var place: array [1..KEYS] of 0..WAYS; clash: boolean; r: RowT;
begin
  for w: WayT do for r: RowT do for b: BankT do
    undefine table[w][r][b];
    table[w][r][b].key := 0;
  end; end; end;
  place[1] := p1;
  place[2] := p2;
  place[3] := p3;
  clash := false;
  for k: 1..KEYS do
    if place[k] != 0 then
      r := HashRow(k, place[k] - 1);
      if table[place[k] - 1][r][0].key != 0 then clash := true; endif;
      table[place[k] - 1][r][0].key := k;
      table[place[k] - 1][r][0].gen := 0;
      table[place[k] - 1][r][0].stamp := 0;
          endif;
  end;
  if clash then
    for w: WayT do for r: RowT do for b: BankT do
      undefine table[w][r][b];
      table[w][r][b].key := 0;
    end; end; end;
  endif;

  now := 0;
  gen := 0;
  for i: 0..DEPTH-1 do pipe_valid[i] := false; undefine pipe[i]; end;
  cq_count := 0;
  undefine cq;
  for e: LockT do FreeEntry(locks[e]); end;
  for s: StepT do FreeEntry(walk_locks[s]); end;
  for c: CtxT do undefine req[c]; req[c].phase := R_IDLE; end;
  accepted := 0;
  walk_phase := W_IDLE;
  undefine walk_x;
  undefine walk_k;
  undefine walk_path;
  undefine walk_dest;
  undefine walk_cleared;
  undefine walk_moves;
  scan_phase := S_IDLE;
  scan_pos := start;
  undefine scan_lock;
  undefine scan_left;
  undefine scan_sweep;
  undefine scan_newgen;
  bulk_valid := false;
  bulk_active := false;
  undefine bulk_left;
  undefine bulk_key;
  undefine bulk_ctx;
  evt_count := 0;
  evt_reserved := 0;
  walk_evt := (pending ? 1 : 0);
  rest := false;
  for k: 1..KEYS do
    refresh[k] := 0;
    balance[k] := 0;
    transit[k] := false;
    early[k] := false;
  end;
end;
end;

-- Ownership
invariant "one lock holder per row"
  forall w: WayT do forall r: RowT do
    (forall e: LockT do forall f: LockT do
       (e != f & locks[e].used & locks[f].used & locks[e].held[w] & locks[f].held[w])
         -> (locks[e].row[w] != r | locks[f].row[w] != r) end end)
    & (forall e: LockT do forall s: StepT do
       (locks[e].used & walk_locks[s].used & locks[e].held[w] & walk_locks[s].held[w])
         -> (locks[e].row[w] != r | walk_locks[s].row[w] != r) end end)
  end end;

-- Data
invariant "no duplicate beyond the walk's transient copy"
  forall k: 1..KEYS do
    Copies(k) <= 1 | (Copies(k) = 2 & transit[k])
  end;

invariant "refresh kept"
  Quiescent() ->
    forall w: WayT do forall r: RowT do forall b: BankT do
      table[w][r][b].key != 0 -> table[w][r][b].stamp >= refresh[table[w][r][b].key]
    end end end;

invariant "one event per removed session"
  Quiescent() -> forall k: 1..KEYS do balance[k] = 0 end;

invariant "bulk delete removed every matching session present at its acceptance"
  (Quiescent() & bulk_valid) ->
    forall w: WayT do forall r: RowT do forall b: BankT do
      !(table[w][r][b].key = bulk_key & early[table[w][r][b].key])
    end end end;
