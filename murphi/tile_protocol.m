-- SIZES AND SWITCHES
const
  SLOTS: 2;                    -- resident tile slots in the slice
  TILES: 3;
  COLORS: 2;
  CLEAR_COLOR: 0;
  SPILL_ROWS: 1;               -- one row, so a second expanded tile must evict the first
  REQ_CREDITS: 2;
  RESETS: 1;                   -- core resets per trace
  CANCEL_ON_LINK_DOWN: true;   -- L2 cancels accepted requests while l2_link_up is low

-- TYPES
type
  Slot: scalarset(SLOTS);
  Tile: scalarset(TILES);
  Color: 0..COLORS-1;

  TileData: record
    color: Color;              -- fragment and pointer rows, reduced to one color
    expanded: boolean;         -- one expanded pixel, which owns a spill row
    spill: Color;              -- its spill row, undefined when not expanded
  end;

  SlotState: enum { EMPTY, FILLING, RESIDENT };
  SlotEntry: record
    state: SlotState;
    tile: Tile;
    dirty: boolean;
    data: TileData;
  end;

  MissStep: enum { M_IDLE, M_EVICT, M_FILL_REQ, M_FILL_WAIT, M_PTR_WAIT,
                   M_ROOM, M_SPILL_REQ, M_SPILL_WAIT };

  -- Evict packet: a fragment beat, a pointer beat, then one spill beat if expanded
  BeatKind: enum { EV_FRAG, EV_PTR, EV_SPILL, RQ_FILL, RQ_FILL_SPILL };
  Beat: record
    kind: BeatKind;
    tile: Tile;
    value: Color;              -- color, expanded flag (0 or 1) or spill color
    last: boolean;
  end;

  RspKind: enum { RS_FRAG, RS_PTR, RS_SPILL };
  Response: record
    kind: RspKind;
    value: Color;
  end;

  Phase: enum { INIT, UP };    -- INIT covers reset and tile-state initialisation

-- BLOCK STATE
var
  phase: Phase;
  slots: array [Slot] of SlotEntry;
  last_used: Slot;

  miss_step: MissStep;
  miss_slot: Slot;
  miss_tile: Tile;

  evict_busy: boolean;
  evict_tile: Tile;
  evict_data: TileData;
  evict_next: BeatKind;

  tx_full: boolean;            -- slice tx_ register
  tx: Beat;
  req_full: boolean;           -- request register in the spine
  req: Beat;
  req_credits: 0..REQ_CREDITS;
  tile_stored: array [Tile] of boolean;
  cleared_notice: boolean;     -- rx_cleared on its way to the slice
  rsp_full: boolean;           -- response register in the spine
  rsp: Response;

-- L2 STATE
var
  l2_up: boolean;              -- l2_link_up as L2 last saw it
  l2_has: array [Tile] of boolean;
  l2_mem: array [Tile] of TileData;
  l2_rsp_credits: 0..1;

  asm_busy: boolean;           -- partial evict packet
  asm_tile: Tile;
  asm_data: TileData;
  asm_next: BeatKind;

  job_busy: boolean;           -- request being answered, which holds its request credit
  job_kind: BeatKind;
  job_tile: Tile;
  job_next: RspKind;

-- REFERENCE
var
  truth: array [Tile] of TileData;
  resets_left: 0..RESETS;

-- FUNCTIONS
procedure make_clear(var d: TileData);
begin
  d.color := CLEAR_COLOR;
  d.expanded := false;
  undefine d.spill;
end;

function is_clear(d: TileData): boolean;
begin
  return d.color = CLEAR_COLOR & !d.expanded;
end;

function resident(t: Tile): boolean;
begin
  return exists s: Slot do slots[s].state != EMPTY & slots[s].tile = t endexists;
end;

function owns_row(s: Slot): boolean;
begin
  if slots[s].state = RESIDENT then
    return slots[s].data.expanded;
  end;
  if slots[s].state = FILLING & s = miss_slot &
     (miss_step = M_SPILL_REQ | miss_step = M_SPILL_WAIT) then
    return true;
  end;
  return false;
end;

function rows_used(): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for s: Slot do
    if owns_row(s) then n := n + 1; end;
  end;
  return n;
end;

function in_flight(t: Tile): boolean;
begin
  return (evict_busy & evict_tile = t)
       | (tx_full & tx.tile = t & tx.kind != RQ_FILL & tx.kind != RQ_FILL_SPILL)
       | (req_full & req.tile = t & req.kind != RQ_FILL & req.kind != RQ_FILL_SPILL)
       | (asm_busy & asm_tile = t);
end;

function quiet(): boolean;
begin
  return phase = UP & miss_step = M_IDLE & !evict_busy & !tx_full & !req_full
       & !rsp_full & !cleared_notice & !job_busy & !asm_busy;
end;

procedure empty_slot(s: Slot);
begin
  slots[s].state := EMPTY;
  undefine slots[s].tile;
  undefine slots[s].dirty;
  undefine slots[s].data;
end;

-- A clean tile leaves without traffic. A dirty one is copied into the
-- evict engine, which sends its beats in order on tx_.
procedure start_evict(s: Slot);
begin
  assert !evict_busy "evict engine busy";
  if slots[s].dirty then
    evict_busy := true;
    evict_tile := slots[s].tile;
    evict_data := slots[s].data;
    evict_next := EV_FRAG;
  end;
  empty_slot(s);
end;

procedure return_req_credit();
begin
  if phase = UP then
    assert req_credits < REQ_CREDITS "request credit returned beyond the grant";
    req_credits := req_credits + 1;
  end;
end;

procedure finish_fill();
begin
  assert slots[miss_slot].data = truth[miss_tile] "fill returned stale data";
  slots[miss_slot].state := RESIDENT;
  slots[miss_slot].dirty := false;
  last_used := miss_slot;
  miss_step := M_IDLE;
  undefine miss_slot;
  undefine miss_tile;
end;

procedure block_reset();
begin
  phase := INIT;
  for s: Slot do empty_slot(s); end;
  undefine last_used;
  miss_step := M_IDLE;
  undefine miss_slot;
  undefine miss_tile;
  evict_busy := false;
  undefine evict_tile;
  undefine evict_data;
  undefine evict_next;
  tx_full := false;
  undefine tx;
  req_full := false;
  undefine req;
  req_credits := 0;
  for t: Tile do tile_stored[t] := false; end;
  cleared_notice := false;
  rsp_full := false;
  undefine rsp;
  for t: Tile do make_clear(truth[t]); end;
end;

-- START
startstate "link up"
begin
  block_reset();
  phase := UP;
  l2_up := true;
  req_credits := REQ_CREDITS;
  l2_rsp_credits := 1;
  for t: Tile do
    l2_has[t] := false;
    undefine l2_mem[t];
  end;
  asm_busy := false;
  undefine asm_tile;
  undefine asm_data;
  undefine asm_next;
  job_busy := false;
  undefine job_kind;
  undefine job_tile;
  undefine job_next;
  resets_left := RESETS;
end;

-- QUADS
ruleset s: Slot; c: Color do
  rule "quad hit"
    phase = UP & miss_step = M_IDLE & slots[s].state = RESIDENT
  ==>
  begin
    slots[s].data.color := c;
    slots[s].dirty := true;
    truth[slots[s].tile] := slots[s].data;
    last_used := s;
  end;

  rule "quad hit writes spill"
    phase = UP & miss_step = M_IDLE & slots[s].state = RESIDENT
    & slots[s].data.expanded
  ==>
  begin
    slots[s].data.spill := c;
    slots[s].dirty := true;
    truth[slots[s].tile] := slots[s].data;
    last_used := s;
  end;

  rule "quad hit expands"
    phase = UP & miss_step = M_IDLE & slots[s].state = RESIDENT
    & !slots[s].data.expanded & rows_used() < SPILL_ROWS
  ==>
  begin
    slots[s].data.expanded := true;
    slots[s].data.spill := c;
    slots[s].dirty := true;
    truth[slots[s].tile] := slots[s].data;
    last_used := s;
  end;
end;

-- A quad that must expand into a full spill first evicts another spill owner.
ruleset s: Slot; o: Slot do
  rule "spill reserve eviction"
    phase = UP & miss_step = M_IDLE & !evict_busy & s != o
    & slots[s].state = RESIDENT & !slots[s].data.expanded
    & rows_used() = SPILL_ROWS & owns_row(o)
  ==>
  begin
    start_evict(o);
  end;
end;

-- A free slot is taken first, otherwise the least recently used one.
ruleset t: Tile do
  rule "quad miss"
    phase = UP & miss_step = M_IDLE & !resident(t)
  ==>
  var v: Slot;
  begin
    for s: Slot do
      if isundefined(last_used) | s != last_used then v := s; end;
    end;
    for s: Slot do
      if slots[s].state = EMPTY then v := s; end;
    end;
    miss_step := M_EVICT;
    miss_slot := v;
    miss_tile := t;
  end;
end;

-- MISS HANDLING
rule "victim leaves"
  phase = UP & miss_step = M_EVICT & !evict_busy
==>
begin
  if slots[miss_slot].state = RESIDENT then
    start_evict(miss_slot);
  end;
  slots[miss_slot].state := FILLING;
  slots[miss_slot].tile := miss_tile;
  slots[miss_slot].dirty := false;
  miss_step := M_FILL_REQ;
end;

rule "send FILL"
  phase = UP & miss_step = M_FILL_REQ & !evict_busy & !tx_full
==>
begin
  tx_full := true;
  tx.kind := RQ_FILL;
  tx.tile := miss_tile;
  undefine tx.value;
  tx.last := true;
  miss_step := M_FILL_WAIT;
end;

ruleset o: Slot do
  rule "evict spill owner for fill"
    phase = UP & miss_step = M_ROOM & !evict_busy & o != miss_slot
    & rows_used() = SPILL_ROWS & owns_row(o)
  ==>
  begin
    start_evict(o);
  end;
end;

rule "spill rows free"
  phase = UP & miss_step = M_ROOM & rows_used() < SPILL_ROWS
==>
begin
  miss_step := M_SPILL_REQ;
end;

rule "send FILL_SPILL"
  phase = UP & miss_step = M_SPILL_REQ & !evict_busy & !tx_full
==>
begin
  tx_full := true;
  tx.kind := RQ_FILL_SPILL;
  tx.tile := miss_tile;
  undefine tx.value;
  tx.last := true;
  miss_step := M_SPILL_WAIT;
end;

-- EVICT ENGINE
rule "evict beat"
  phase = UP & evict_busy & !tx_full
==>
begin
  tx_full := true;
  tx.kind := evict_next;
  tx.tile := evict_tile;
  switch evict_next
  case EV_FRAG:
    tx.value := evict_data.color;
    tx.last := false;
    evict_next := EV_PTR;
  case EV_PTR:
    tx.value := evict_data.expanded ? 1 : 0;
    tx.last := !evict_data.expanded;
    evict_next := EV_SPILL;
  case EV_SPILL:
    tx.value := evict_data.spill;
    tx.last := true;
  else
    error "evict engine in a request state";
  end;
  if tx.last then
    evict_busy := false;
    undefine evict_tile;
    undefine evict_data;
    undefine evict_next;
  end;
end;

-- REQUEST PATH AND TILE STATE
-- A FILL of a cleared tile stops here and keeps its credit.
rule "request path takes tx"
  phase = UP & tx_full & !req_full & req_credits > 0
==>
begin
  if tx.kind = RQ_FILL & !tile_stored[tx.tile] then
    assert !cleared_notice "second rx_cleared pending";
    cleared_notice := true;
  else
    if tx.kind = EV_FRAG then
      tile_stored[tx.tile] := true;
    end;
    req_credits := req_credits - 1;
    req_full := true;
    req := tx;
  end;
  tx_full := false;
  undefine tx;
end;

-- L2
rule "L2 takes evict beat"
  l2_up & req_full & (req.kind = EV_FRAG | req.kind = EV_PTR | req.kind = EV_SPILL)
==>
begin
  switch req.kind
  case EV_FRAG:
    if asm_busy then error "evict packet starts inside another"; end;
    asm_busy := true;
    asm_tile := req.tile;
    asm_data.color := req.value;
    asm_next := EV_PTR;
  case EV_PTR:
    if !asm_busy | asm_next != EV_PTR | asm_tile != req.tile then
      error "pointer beat outside its packet";
    end;
    asm_data.expanded := req.value = 1;
    asm_next := EV_SPILL;
  case EV_SPILL:
    if !asm_busy | asm_next != EV_SPILL | asm_tile != req.tile | !asm_data.expanded then
      error "spill beat outside its packet";
    end;
    asm_data.spill := req.value;
  end;
  if req.last != (req.kind = EV_SPILL | (req.kind = EV_PTR & !asm_data.expanded)) then
    error "last flag on the wrong beat";
  end;
  if req.last then
    l2_has[asm_tile] := true;
    l2_mem[asm_tile] := asm_data;
    asm_busy := false;
    undefine asm_tile;
    undefine asm_data;
    undefine asm_next;
  end;
  req_full := false;
  undefine req;
  return_req_credit();
end;

rule "L2 takes fill request"
  l2_up & req_full & !job_busy & (req.kind = RQ_FILL | req.kind = RQ_FILL_SPILL)
==>
begin
  if asm_busy then error "fill request inside an evict packet"; end;
  if !l2_has[req.tile] then error "fill of a tile that L2 does not hold"; end;
  if req.kind = RQ_FILL_SPILL & !l2_mem[req.tile].expanded then
    error "spill fill of a tile without spill rows";
  end;
  job_busy := true;
  job_kind := req.kind;
  job_tile := req.tile;
  job_next := req.kind = RQ_FILL ? RS_FRAG : RS_SPILL;
  req_full := false;
  undefine req;
end;

-- A beat sent while the block is in reset is lost at the response register.
rule "L2 sends response beat"
  l2_up & job_busy & l2_rsp_credits > 0
==>
var beat: Response;
begin
  beat.kind := job_next;
  switch job_next
  case RS_FRAG:
    beat.value := l2_mem[job_tile].color;
    job_next := RS_PTR;
  case RS_PTR:
    beat.value := l2_mem[job_tile].expanded ? 1 : 0;
    job_busy := false;
  case RS_SPILL:
    beat.value := l2_mem[job_tile].spill;
    job_busy := false;
  end;
  l2_rsp_credits := l2_rsp_credits - 1;
  if phase = UP then
    if rsp_full then error "response register overrun"; end;
    rsp_full := true;
    rsp := beat;
  end;
  if !job_busy then
    undefine job_kind;
    undefine job_tile;
    undefine job_next;
    return_req_credit();
  end;
end;

-- SLICE RX
rule "slice takes response beat"
  phase = UP & rsp_full
==>
begin
  if miss_step = M_FILL_WAIT & rsp.kind = RS_FRAG then
    slots[miss_slot].data.color := rsp.value;
    miss_step := M_PTR_WAIT;
  elsif miss_step = M_PTR_WAIT & rsp.kind = RS_PTR then
    slots[miss_slot].data.expanded := rsp.value = 1;
    if rsp.value = 1 then
      miss_step := M_ROOM;
    else
      undefine slots[miss_slot].data.spill;
      finish_fill();
    end;
  elsif miss_step = M_SPILL_WAIT & rsp.kind = RS_SPILL then
    slots[miss_slot].data.spill := rsp.value;
    finish_fill();
  else
    error "response beat that the slice does not expect";
  end;
  rsp_full := false;
  undefine rsp;
  assert l2_up & l2_rsp_credits = 0 "response credit count";
  l2_rsp_credits := 1;
end;

rule "slice takes rx_cleared"
  phase = UP & cleared_notice
==>
begin
  if miss_step != M_FILL_WAIT then error "rx_cleared that the slice does not expect"; end;
  make_clear(slots[miss_slot].data);
  cleared_notice := false;
  finish_fill();
end;

-- CORE RESET AND LINK
rule "core reset"
  resets_left > 0
==>
begin
  block_reset();
  resets_left := resets_left - 1;
end;

-- Stops further resets, so that deadlock and liveness are judged without them.
rule "no further reset"
  resets_left > 0
==>
begin
  resets_left := 0;
end;

rule "L2 sees link down"
  phase = INIT & l2_up
==>
begin
  l2_up := false;
  l2_rsp_credits := 0;
  asm_busy := false;
  undefine asm_tile;
  undefine asm_data;
  undefine asm_next;
  if CANCEL_ON_LINK_DOWN then
    job_busy := false;
    undefine job_kind;
    undefine job_tile;
    undefine job_next;
  end;
end;

-- Tile-state initialisation takes 256 cycles, far longer than L2 needs to see the link fall.
rule "link up"
  phase = INIT & !l2_up
==>
begin
  phase := UP;
  l2_up := true;
  req_credits := REQ_CREDITS;
  l2_rsp_credits := 1;
end;

-- PROPERTIES
invariant "tile resident in at most one slot"
  forall a: Slot do forall b: Slot do
    (a != b & slots[a].state != EMPTY & slots[b].state != EMPTY) -> slots[a].tile != slots[b].tile
  endforall endforall;

invariant "resident data is the newest"
  forall s: Slot do
    slots[s].state = RESIDENT -> slots[s].data = truth[slots[s].tile]
  endforall;

invariant "L2 or the cleared state holds the newest data of a tile that is away"
  forall t: Tile do
    (phase = UP & !resident(t) & !in_flight(t)) ->
      (tile_stored[t] ? (l2_has[t] & l2_mem[t] = truth[t]) : is_clear(truth[t]))
  endforall;

invariant "spill rows never overbooked"
  rows_used() <= SPILL_ROWS;

liveness "block returns to quiet without a reset"
  resets_left = 0 & quiet();
