-- SIZES AND SWITCHES
const
  SLOTS: 2;                    -- tile-tag entries
  TILES: 3;
  ROWS: 2;                     -- quads per tile, one pixel each
  COLORS: 2;
  CLEAR_COLOR: 0;
  SPILL_ROWS: 2;
  RESERVE: 1;                  -- spill rows held back per quad, one per pixel
  DRAIN_BEFORE_MISS: true;     -- a miss waits for P1..P4 to empty before any transfer
  SPILL_RESERVE: true;         -- P0 checks the spill reserve before it issues
  P3_FORWARD: true;            -- P2 compares against the P3 register on a row match
  WAIT_LIMIT: 6;               -- cycles a quad may hold in P0

-- TYPES
type
  Slot: scalarset(SLOTS);
  Tile: scalarset(TILES);
  Row: 0..ROWS-1;
  Color: 0..COLORS-1;
  SpillRow: scalarset(SPILL_ROWS);
  Count: 0..SPILL_ROWS;

  -- What a pixel holds, independent of where it is stored
  Pixel: record
    expanded: boolean;
    color: Color;
  end;

  -- Pointer bank word: one fragment color, or a spill row once expanded
  Word: record
    expanded: boolean;
    color: Color;              -- undefined when expanded
    spill_row: SpillRow;       -- undefined when not expanded
  end;

  SpillEntry: record
    used: boolean;
    color: Color;
  end;

  Tag: record
    valid: boolean;
    tile: Tile;
  end;

  -- A quad that covers no sample of the pixel keeps its color. Whether the
  -- update overflows the fragment slots is carried as a flag.
  Quad: record
    tile: Tile;
    row: Row;
    covered: boolean;
    color: Color;
    expands: boolean;
  end;

  Stage: record
    valid: boolean;
    quad: Quad;
    slot: Slot;
    old: Pixel;                -- P2: bank read, P3: newest value after forwarding
    new: Pixel;                -- P4 only
    spill_row: SpillRow;       -- row the pixel is stored in, when expanded
  end;

-- STATE
var
  phase: 0..1;                 -- 0: read phase for P1, issue from P0 at its end
  p0_wait: 0..WAIT_LIMIT;
  p0_valid: boolean;
  p0: Quad;
  p1: Stage;
  p2: Stage;
  p3: Stage;
  p4: Stage;

  tags: array [Slot] of Tag;
  last_used: Slot;
  bank: array [Slot] of array [Row] of Word;
  spill: array [SpillRow] of SpillEntry;

  truth: array [Tile] of array [Row] of Pixel;  -- quads applied in order at P4

-- PIXEL UPDATE
function apply(old: Pixel; q: Quad): Pixel;
var p: Pixel;
begin
  p := old;
  if q.covered then p.color := q.color; end;
  if q.expands then p.expanded := true; end;
  return p;
end;

procedure make_clear(var p: Pixel);
begin
  p.expanded := false;
  p.color := CLEAR_COLOR;
end;

-- SPILL ACCOUNTING
function free_rows(): Count;
var n: Count;
begin
  n := 0;
  for r: SpillRow do
    if !spill[r].used then n := n + 1; end;
  end;
  return n;
end;

function owns_rows(s: Slot): boolean;
begin
  return tags[s].valid & exists r: Row do bank[s][r].expanded endexists;
end;

procedure take_spill_row(var r: SpillRow);
var found: boolean;
begin
  found := false;
  for i: SpillRow do
    if !found & !spill[i].used then
      r := i;
      found := true;
    end;
  end;
  if !found then error "spill full at P3"; end;
  spill[r].used := true;
end;

-- STORAGE
function read_pixel(s: Slot; r: Row): Pixel;
var p: Pixel;
begin
  p.expanded := bank[s][r].expanded;
  if p.expanded then
    p.color := spill[bank[s][r].spill_row].color;
  else
    p.color := bank[s][r].color;
  end;
  return p;
end;

procedure write_pixel(s: Slot; r: Row; p: Pixel; var row: SpillRow);
begin
  bank[s][r].expanded := p.expanded;
  if p.expanded then
    undefine bank[s][r].color;
    bank[s][r].spill_row := row;
    spill[row].color := p.color;
  else
    bank[s][r].color := p.color;
    undefine bank[s][r].spill_row;
  end;
end;

procedure clear_stage(var st: Stage);
begin
  st.valid := false;
  undefine st.quad;
  undefine st.slot;
  undefine st.old;
  undefine st.new;
  undefine st.spill_row;
end;

-- TILE TRANSFERS
-- L2 is taken to return what was evicted last, so an evicted tile must
-- leave with the newest data and a fill brings back the reference.
procedure evict(s: Slot);
var t: Tile;
begin
  t := tags[s].tile;
  for r: Row do
    if read_pixel(s, r) != truth[t][r] then error "evicted tile misses an older quad"; end;
    if bank[s][r].expanded then
      spill[bank[s][r].spill_row].used := false;
      undefine spill[bank[s][r].spill_row].color;
    end;
    undefine bank[s][r];
  end;
  tags[s].valid := false;
  undefine tags[s].tile;
end;

-- Split fill: fragment and pointer rows first, then other spill owners are
-- evicted until the expanded pixels fit, then the spill rows, assigned afresh.
procedure fill(s: Slot; t: Tile);
var p: Pixel; k: Count; row: SpillRow;
begin
  k := 0;
  for r: Row do
    if truth[t][r].expanded then k := k + 1; end;
  end;
  for o: Slot do
    if o != s & free_rows() < k & owns_rows(o) then evict(o); end;
  end;
  assert free_rows() >= k "no spill room for a fill";
  for r: Row do
    p := truth[t][r];
    undefine row;
    if p.expanded then take_spill_row(row); end;
    write_pixel(s, r, p, row);
  end;
  tags[s].valid := true;
  tags[s].tile := t;
  last_used := s;
end;

function hit(t: Tile): boolean;
begin
  return exists s: Slot do tags[s].valid & tags[s].tile = t endexists;
end;

function slot_of(t: Tile): Slot;
var v: Slot;
begin
  for s: Slot do
    if tags[s].valid & tags[s].tile = t then v := s; end;
  end;
  return v;
end;

function in_flight(): 0..3;
var n: 0..3;
begin
  n := 0;
  if p1.valid then n := n + 1; end;
  if p2.valid then n := n + 1; end;
  if p3.valid then n := n + 1; end;
  return n;
end;

function pipe_empty(): boolean;
begin
  return !p1.valid & !p2.valid & !p3.valid & !p4.valid;
end;

procedure count_wait();
begin
  if p0_valid then
    if p0_wait = WAIT_LIMIT then error "quad held in P0 beyond the limit"; end;
    p0_wait := p0_wait + 1;
  else
    p0_wait := 0;
  end;
end;

-- ONE CLOCK CYCLE
procedure cycle();
var n1: Stage; n2: Stage; n3: Stage; n4: Stage; v: Slot; issue: boolean; transfer: boolean;
begin
  transfer := false;

  -- Miss handling: victim is a free slot, else the least recently used
  if p0_valid & !hit(p0.tile) & (!DRAIN_BEFORE_MISS | pipe_empty()) then
    for s: Slot do
      if isundefined(last_used) | s != last_used then v := s; end;
    end;
    for s: Slot do
      if !tags[s].valid then v := s; end;
    end;
    if tags[v].valid then evict(v); end;
    fill(v, p0.tile);
    transfer := true;
  end;

  -- Spill reserve: drained, evict another owner until a quad's rows are free
  if !transfer & SPILL_RESERVE & p0_valid & hit(p0.tile) & pipe_empty()
     & free_rows() < RESERVE then
    for s: Slot do
      if !transfer & s != slot_of(p0.tile) & owns_rows(s) then
        evict(s);
        transfer := true;
      end;
    end;
  end;

  -- The whole slice holds for a transfer cycle
  if transfer then
    count_wait();
    phase := 1 - phase;
    return;
  end;

  -- P4 write
  if p4.valid then
    if !(tags[p4.slot].valid & tags[p4.slot].tile = p4.quad.tile) then
      error "write to a slot that is not resident";
    end;
    truth[p4.quad.tile][p4.quad.row] := apply(truth[p4.quad.tile][p4.quad.row], p4.quad);
    if p4.new != truth[p4.quad.tile][p4.quad.row] then
      error "bank state differs from the quads in order";
    end;
    write_pixel(p4.slot, p4.quad.row, p4.new, p4.spill_row);
  end;

  -- P3 allocate
  clear_stage(n4);
  if p3.valid then
    n4 := p3;
    n4.new := apply(p3.old, p3.quad);
    if n4.new.expanded & !p3.old.expanded then
      take_spill_row(n4.spill_row);
    end;
    undefine n4.old;
  end;

  -- P2 compare on the newest data
  clear_stage(n3);
  if p2.valid then
    n3 := p2;
    if P3_FORWARD & p4.valid & p4.slot = p2.slot & p4.quad.row = p2.quad.row then
      n3.old := p4.new;
      undefine n3.spill_row;
      if p4.new.expanded then n3.spill_row := p4.spill_row; end;
    end;
  end;

  -- P1 read
  clear_stage(n2);
  if p1.valid then
    n2 := p1;
    n2.old := read_pixel(p1.slot, p1.quad.row);
    if n2.old.expanded then
      n2.spill_row := bank[p1.slot][p1.quad.row].spill_row;
    end;
  end;

  -- P0 issue on the read phase
  clear_stage(n1);
  issue := p0_valid & phase = 0 & hit(p0.tile);
  if issue & SPILL_RESERVE then
    issue := free_rows() >= RESERVE * (in_flight() + 1)
           | (pipe_empty() & !exists s: Slot do s != slot_of(p0.tile) & owns_rows(s) endexists);
  end;
  if issue then
    n1.valid := true;
    n1.quad := p0;
    n1.slot := slot_of(p0.tile);
    last_used := n1.slot;
    p0_valid := false;
    undefine p0;
  end;

  p1 := n1;
  p2 := n2;
  p3 := n3;
  p4 := n4;
  count_wait();
  phase := 1 - phase;
end;

-- START
startstate "reset"
begin
  phase := 0;
  p0_wait := 0;
  p0_valid := false;
  undefine p0;
  clear_stage(p1);
  clear_stage(p2);
  clear_stage(p3);
  clear_stage(p4);
  for s: Slot do
    tags[s].valid := false;
    undefine tags[s].tile;
    undefine bank[s];
  end;
  undefine last_used;
  for r: SpillRow do
    spill[r].used := false;
    undefine spill[r].color;
  end;
  for t: Tile do
    for r: Row do make_clear(truth[t][r]); end;
  end;
end;

-- CLOCK
rule "cycle"
  true
==>
begin
  cycle();
end;

-- A quad that covers none of the pixel's samples has one encoding.
ruleset t: Tile; r: Row; covered: boolean; c: Color; expands: boolean do
  rule "cycle with a quad arriving"
    !p0_valid & (covered | (c = 0 & !expands))
  ==>
  var q: Quad;
  begin
    q.tile := t;
    q.row := r;
    q.covered := covered;
    q.color := c;
    q.expands := expands;
    cycle();
    p0_valid := true;
    p0 := q;
  end;
end;

-- PROPERTIES
invariant "tile resident in at most one slot"
  forall a: Slot do forall b: Slot do
    (a != b & tags[a].valid & tags[b].valid) -> tags[a].tile != tags[b].tile
  endforall endforall;
