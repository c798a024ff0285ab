-- Size: two ingresses and two egresses, posted and non-posted queues at egress 0 and a posted
-- queue at egress 1, two pairs of two banks with two rows (8 cells), ingress FIFOs of two cells,
-- three staging slots, and TLPs of one to three cells, at most two per ingress, in the eight
-- scenarios of scenario_tlp. The partner of egress 0 holds one credit per class, egress 1 has
-- credits to spare.
--
-- Not modelled: admission decisions, pools and thresholds (a first cell may be placed from the
-- second cycle after it enters its FIFO and is never refused), done events and credit release,
-- beats (tx takes one cell a cycle while tx_ready is high, and rd_urgent counts cells of two
-- beats), the first beat hold, the egress free queue (a cell is free again at the end of the
-- cycle in which its egress holds its data and entry), the one-cycle-old pair ranking and the
-- trades of the ranked pair match (pairs are taken in the order link port free, not the pair of
-- the previous cell, more free rows), the allocator's ready row (the lowest free row), the write
-- of an own entry into a chosen row that its cell did not take, and the refill read ahead of a
-- head that waits for credits alone (the head that egress 0 expects to pick is a free choice).
--
-- Not reached at this size: a grant in the second grant-accept iteration, a late own entry, and
-- a slot old enough to take its pair's link read port.

-- CONSTANTS

const
  FAULT: 0;                -- 0 none, else the number of a deliberately broken rule
  BANKS: 4;
  ROWS: 2;
  CELLS: 8;
  PAIRS: 2;
  FIFO_DEPTH: 2;           -- ingress cell FIFO
  STAGING: 3;
  MAX_CELLS: 3;
  TLPS: 2;                 -- TLPs per ingress in a scenario
  IDS: 4;                  -- ingress * TLPS + number
  SCENARIOS: 8;
  STALL_LIMIT: 4;          -- cooperative cycles without progress that count as a deadlock
  AGE_LIMIT: 4;            -- cycles after which a waiting slot takes its pair's link read port
  POSTED: 0;
  NONPOSTED: 1;
  NONE: 3;                 -- no request bit granted

-- TYPES

type
  Addr: 0..CELLS-1;
  Bank: 0..BANKS-1;
  Row: 0..ROWS-1;
  Pair: 0..PAIRS-1;
  Port: 0..1;
  Class: 0..1;
  Chain: 0..1;
  Slot: 0..1;
  Id: 0..IDS-1;
  Index: 0..MAX_CELLS-1;
  Length: 1..MAX_CELLS;
  Small: 0..7;
  Position: -4..8;         -- queue position, counted from the class's older pointer
  StageSlot: 0..STAGING-1;
  Bit: 0..2;
  Rank: 0..3;
  Scenario: 0..SCENARIOS-1;
  Kind: enum { CONTINUATION, EARLY, REFILL };
  PointerState: enum { EMPTY, KNOWN, AWAIT };

  Tag: record              -- what a cell holds, for the checks
    id: Id;
    index: Index;
  end;

  Info: record             -- bits [31:10] of a link entry, as far as the model needs them
    first: boolean;
    stamp: Small;          -- non-posted first cell only
  end;

  Tlp: record
    egress: Port;
    class: Class;
    cells: Length;
  end;

  FifoCell: record
    tag: Tag;
    first: boolean;
    last: boolean;
    egress: Port;
    class: Class;
    cells: Length;
    age: 0..2;             -- first cell: cycles in the FIFO, for admission
  end;

  -- A cell of a queue as the buffer manager holds it: an address, or one of the last two cells
  -- of an open TLP that another ingress has not written yet.
  Ref: record
    valid: boolean;
    written: boolean;
    addr: Addr;
    owner: Port;
    from_end: 1..2;        -- 1 the TLP's last cell, 2 the one before
  end;

  LinkSlot: record
    valid: boolean;
    target: Addr;          -- predecessor, whose entry is written
    named: Addr;
    info: Info;
    tag: Tag;              -- what the target held when the slot was loaded
    age: 0..AGE_LIMIT;
  end;

  Deferred: record         -- a placed cell written in the next cycle
    valid: boolean;
    cell: Addr;
  end;

  LateEntry: record        -- an own entry written in the cycle after its cell was placed
    valid: boolean;
    cell: Addr;
    named: Addr;
    info: Info;
  end;

  Successor: record
    valid: boolean;
    named: Addr;
    info: Info;
  end;

  Ingress: record
    started: 0..TLPS;
    receiving: boolean;
    id: Id;
    received: 0..MAX_CELLS;
    paced: boolean;        -- a cell arrived last cycle, and a cell takes two beats
    count: 0..FIFO_DEPTH;
    fifo: array [0..FIFO_DEPTH-1] of FifoCell;
    left: 0..MAX_CELLS;    -- cells of the open TLP not yet written
    window: array [0..1] of Ref;   -- the two cells before the next cell in queue order
    successor: array [0..1] of Successor;
    slot: array [Slot] of LinkSlot;
    older: Slot;
  end;

  QueueRegs: record
    last: array [0..1] of Ref;     -- last two cells in queue order, [1] the newest
  end;

  Lane: record
    valid: boolean;
    cell: Addr;
    named: Addr;
    info: Info;
    named_written: boolean;
  end;

  Announce: record
    valid: boolean;
    addr: Addr;
    info: Info;
    need: boolean;         -- the cell wrote its own entry in the same cycle
  end;

  Pointer: record
    state: PointerState;
    addr: Addr;
    info: Info;
    need: boolean;
    held: boolean;
    held_next: Addr;
    held_info: Info;
    held_named_written: boolean;
    pos: Position;         -- KNOWN: of addr, AWAIT: of the awaited cell
  end;

  Head: record
    valid: boolean;
    id: Id;
    cells: Length;
    stamp: Small;
    start: Position;
  end;

  Committed: record
    valid: boolean;
    class: Class;
    id: Id;
    cells: Length;
    start: Position;
    base: StageSlot;
    granted: array [Index] of boolean;
  end;

  Flight: record           -- a granted read, its data and entry arrive in the next cycle
    valid: boolean;
    kind: Kind;
    class: Class;
    chain: Chain;
    addr: Addr;
    link: boolean;
    next_valid: boolean;
    link_next: Addr;
    link_info: Info;
    keep: boolean;
    decide_late: boolean;  -- kept or dropped by the pick of the arrival cycle
  end;

  Staged: record
    valid: boolean;
    tag: Tag;
  end;

  Egress: record
    ptr: array [Class] of array [Chain] of Pointer;
    head: array [Class] of Head;
    cont: Committed;
    flight: Flight;
    staging: array [StageSlot] of Staged;
    fill: StageSlot;
    front: StageSlot;
    credit: array [Class] of 0..1;   -- one TLP of each class
    posted_announced: Small;
    posted_pending: 0..IDS;
    last_pick: Class;
    last_refill: Class;
    was_dry: boolean;      -- nothing staged at the start of the previous cycle
  end;

  Request: record
    valid: boolean;
    kind: Kind;
    class: Class;
    chain: Chain;
    addr: Addr;
    need: boolean;
    rank: Rank;
  end;

-- STATE

var
  script: array [Port] of array [0..TLPS-1] of Tlp;
  script_length: array [Port] of 0..TLPS;

  free: array [Addr] of boolean;
  content: array [Addr] of Tag;         -- from placement
  stored: array [Addr] of boolean;      -- the cell is in its bank
  deferred: array [Pair] of Deferred;
  late: array [Pair] of LateEntry;
  next_field: array [Addr] of Addr;     -- link memory, undefined until written
  info_field: array [Addr] of Info;
  entry_written: array [Addr] of boolean;
  queue: array [Port] of array [Class] of QueueRegs;
  posted_written: array [Port] of Small;
  chain_new: array [Port] of array [Class] of Announce;
  tlp_new: array [Port] of array [Class] of boolean;
  lw: array [Pair] of Lane;

  ingress: array [Port] of Ingress;
  egress: array [Port] of Egress;

  -- checks
  route: array [Id] of Tlp;
  picked: array [Id] of boolean;
  delivered: array [Id] of boolean;
  queue_order: array [Port] of array [Class] of array [0..IDS-1] of Id;
  queue_count: array [Port] of array [Class] of 0..IDS;
  send_order: array [Port] of array [StageSlot] of Id;
  send_count: array [Port] of 0..STAGING;
  send_index: array [Port] of Index;
  stalled: 0..STALL_LIMIT;

-- HELPERS

function bank_of(a: Addr): Bank;
begin
  return a / ROWS;
end;

function row_of(a: Addr): Row;
begin
  return a % ROWS;
end;

function pair_of(a: Addr): Pair;
begin
  return bank_of(a) / 2;
end;

function class_exists(e: Port; c: Class): boolean;
begin
  return e = 0 | c = POSTED;
end;

function free_rows(b: Bank): Small;
var n: Small;
begin
  n := 0;
  for r: Row do
    if free[b * ROWS + r] then n := n + 1; end;
  end;
  return n;
end;

function lowest_free(b: Bank): Addr;
begin
  for r: Row do
    if free[b * ROWS + r] then return b * ROWS + r; end;
  end;
  error "bank has no free row";
end;

function best_rows(p: Pair): Small;
begin
  if free_rows(2 * p + 1) > free_rows(2 * p) then return free_rows(2 * p + 1); end;
  return free_rows(2 * p);
end;

function distance(i: Port; rotation: Port): Port;
begin
  return (i - rotation + 2) % 2;
end;

-- Scenarios: per ingress a list of TLPs (egress, class, cells).
function scenario_tlp(s: Scenario; i: Port; n: 0..TLPS-1): Tlp;
var t: Tlp;
begin
  undefine t;
  t.egress := 0;
  t.class := POSTED;
  t.cells := 1;
  switch s
  case 0:   -- one queue, a 3-cell TLP against two 1-cell TLPs: both successor registers
    if i = 0 then
      if n = 0 then t.cells := 3; else undefine t; end;
    end;
  case 1:   -- one queue, 2-cell and 1-cell TLPs interleaved from both ingresses
    if n = 0 then t.cells := 2; end;
  case 2:   -- both egresses, each queue fed by both ingresses
    if n = 0 then t.cells := 2; end;
    if i = 1 then t.egress := 1 - n; end;
    if i = 0 then t.egress := n; end;
  case 3:   -- two classes at egress 0
    if i = 0 then
      if n = 0 then t.cells := 2; else t.class := NONPOSTED; end;
    else
      if n = 0 then t.class := NONPOSTED; end;
    end;
  case 4:   -- a 2-cell read request held for its credit while posted writes pass it
    if i = 0 then
      if n = 0 then t.class := NONPOSTED; else t.cells := 2; end;
    else
      if n = 0 then t.class := NONPOSTED; t.cells := 2; end;
    end;
  case 5:   -- a 3-cell TLP to egress 0 beside both queues of egress 1 and 0
    if i = 0 then
      if n = 0 then t.cells := 3; else undefine t; end;
    else
      if n = 0 then t.egress := 1; t.cells := 2; else t.cells := 1; end;
    end;
  case 6:   -- 1-cell TLPs of one queue from both ingresses
    t.cells := 1;
  case 7:   -- one queue, 2-cell TLPs from both ingresses
    if n = 0 then t.cells := 2; end;
    if i = 1 & n = 1 then undefine t; end;
  end;
  return t;
end;

function is_none(t: Tlp): boolean;
begin
  return isundefined(t.cells);
end;

-- LANES AND REFERENCES

function lane_for(a: Addr): Pair;
begin
  for p: Pair do
    if lw[p].valid then
      if lw[p].cell = a then return p; end;
    end;
  end;
  error "no lane for the cell";
end;

function lane_shows(a: Addr): boolean;
begin
  return exists p: Pair do lw[p].valid & lw[p].cell = a end;
end;

function ref_names(r: Ref; a: Addr): boolean;
begin
  if r.valid then
    if r.written then return r.addr = a; end;
  end;
  return false;
end;

-- Ghost: the cell is held or named anywhere outside the free map.
function named_anywhere(a: Addr): boolean;
begin
  for i: Port do
    for s: Slot do
      if ingress[i].slot[s].valid then
        if ingress[i].slot[s].target = a | ingress[i].slot[s].named = a then return true; end;
      end;
    end;
    for s: 0..1 do
      if ingress[i].successor[s].valid then
        if ingress[i].successor[s].named = a then return true; end;
      end;
      -- window[1] names a predecessor only if two more cells of the TLP follow
      if s = 0 | ingress[i].left >= 2 then
        if ref_names(ingress[i].window[s], a) then return true; end;
      end;
    end;
  end;
  for e: Port do
    for c: Class do
      for s: 0..1 do
        if ref_names(queue[e][c].last[s], a) then return true; end;
      end;
      if chain_new[e][c].valid then
        if chain_new[e][c].addr = a then return true; end;
      end;
      for j: Chain do
        if egress[e].ptr[c][j].state != EMPTY then
          if egress[e].ptr[c][j].addr = a then return true; end;
        end;
        if egress[e].ptr[c][j].state = KNOWN then
          if egress[e].ptr[c][j].held then
            if egress[e].ptr[c][j].held_next = a then return true; end;
          end;
        end;
      end;
    end;
    if egress[e].flight.valid then
      if egress[e].flight.addr = a then return true; end;
    end;
  end;
  for p: Pair do
    if lw[p].valid then
      if lw[p].cell = a | lw[p].named = a then return true; end;
    end;
    if deferred[p].valid then
      if deferred[p].cell = a then return true; end;
    end;
    if late[p].valid then
      if late[p].cell = a | late[p].named = a then return true; end;
    end;
  end;
  for x: Addr do
    if !free[x] & !isundefined(next_field[x]) then
      if next_field[x] = a then return true; end;
    end;
  end;
  return false;
end;

procedure free_cell(a: Addr);
begin
  assert !free[a] "cell freed twice";
  assert !named_anywhere(a) "cell freed while named";
  free[a] := true;
  undefine content[a];
  stored[a] := false;
  undefine next_field[a];
  undefine info_field[a];
  entry_written[a] := false;
end;

-- ORDER CHECKS

-- Every posted TLP from the same ingress to the same egress that arrived earlier has been picked.
function older_posted_picked(id: Id): boolean;
var base: Id;
begin
  base := (id / TLPS) * TLPS;
  for k: 0..TLPS-1 do
    if base + k < id then
      if route[base + k].class = POSTED & route[base + k].egress = route[id].egress & !picked[base + k] then
        return false;
      end;
    end;
  end;
  return true;
end;

-- Fewer posted TLPs are pending than were announced after the head's stamp.
function order_allows(e: Port; c: Class): boolean;
begin
  return c = POSTED
    | (egress[e].posted_announced - egress[e].head[c].stamp + 8) % 8 >= egress[e].posted_pending;
end;

function may_pick(e: Port; c: Class): boolean;
begin
  if !class_exists(e, c) then return false; end;
  if !egress[e].head[c].valid then return false; end;
  if egress[e].cont.valid then
    if exists k: Index do k < egress[e].cont.cells & !egress[e].cont.granted[k] end then
      return false;
    end;
  end;
  return egress[e].credit[c] = 1 & order_allows(e, c)
    & !egress[e].staging[egress[e].fill].valid;
end;

-- The partner of egress 0 returns a credit whenever it likes, except that it returns a
-- non-posted credit only once every posted TLP for it has gone out, which PCIe allows. Egress 1
-- has credits to spare.
function partner_wants_posted(): boolean;
begin
  for id: Id do
    if !isundefined(route[id].egress) then
      if route[id].egress = 0 & route[id].class = POSTED & !delivered[id] then
        return true;
      end;
    end;
  end;
  return false;
end;

function all_delivered(): boolean;
begin
  for id: Id do
    if !isundefined(route[id].egress) then
      if !delivered[id] then return false; end;
    end;
  end;
  return true;
end;

-- EGRESS HELPERS

function staged_cells(e: Port): 0..STAGING;
var n: 0..STAGING;
begin
  n := 0;
  for s: StageSlot do
    if egress[e].staging[s].valid then n := n + 1; end;
  end;
  return n;
end;

function in_flight(e: Port; c: Class; j: Chain): boolean;
begin
  if egress[e].flight.valid then
    return egress[e].flight.class = c & egress[e].flight.chain = j;
  end;
  return false;
end;

procedure empty_pointer(var p: Pointer);
begin
  undefine p;
  p.state := EMPTY;
end;

procedure known_pointer(var p: Pointer; a: Addr; info: Info; need: boolean; pos: Position);
begin
  undefine p;
  p.state := KNOWN;
  p.addr := a;
  p.info := info;
  p.need := need;
  p.held := false;
  p.pos := pos;
end;

procedure await_pointer(var p: Pointer; a: Addr; pos: Position);
begin
  undefine p;
  p.state := AWAIT;
  p.addr := a;
  p.pos := pos;
end;

-- Every TLP is out and the buffer is quiet. Only the last two cells of every queue may still
-- be allocated.
function finished(): boolean;
begin
  return all_delivered()
    & (forall i: Port do
         ingress[i].started = script_length[i] & ingress[i].count = 0 & !ingress[i].receiving
         & !ingress[i].slot[0].valid & !ingress[i].slot[1].valid
         & !ingress[i].successor[0].valid & !ingress[i].successor[1].valid
       end)
    & (forall p: Pair do !lw[p].valid & !deferred[p].valid & !late[p].valid end)
    & (forall e: Port do !egress[e].flight.valid end);
end;

-- STARTSTATE

procedure reset();
begin
  for a: Addr do
    free[a] := true;
    stored[a] := false;
    entry_written[a] := false;
  end;
  undefine content;
  undefine next_field;
  undefine info_field;
  for p: Pair do
    undefine lw[p];
    lw[p].valid := false;
    undefine deferred[p];
    deferred[p].valid := false;
    undefine late[p];
    late[p].valid := false;
  end;

  for e: Port do
    for c: Class do
      for s: 0..1 do
        undefine queue[e][c].last[s];
        queue[e][c].last[s].valid := false;
      end;
      undefine chain_new[e][c];
      chain_new[e][c].valid := false;
      tlp_new[e][c] := false;
      queue_count[e][c] := 0;
    end;
    posted_written[e] := 0;
    send_count[e] := 0;
    stalled := 0;
    undefine send_order[e];
    undefine send_index[e];
  end;
  undefine queue_order;

  for i: Port do
    undefine ingress[i];
    ingress[i].started := 0;
    ingress[i].receiving := false;
    ingress[i].paced := false;
    ingress[i].count := 0;
    ingress[i].left := 0;
    ingress[i].older := 0;
    for s: 0..1 do
      ingress[i].window[s].valid := false;
      ingress[i].successor[s].valid := false;
      ingress[i].slot[s].valid := false;
    end;
  end;

  for e: Port do
    undefine egress[e];
    for c: Class do
      for j: Chain do
        empty_pointer(egress[e].ptr[c][j]);
      end;
      egress[e].head[c].valid := false;
    end;
    egress[e].cont.valid := false;
    egress[e].flight.valid := false;
    for s: StageSlot do
      egress[e].staging[s].valid := false;
    end;
    egress[e].fill := 0;
    egress[e].front := 0;
    egress[e].credit[POSTED] := e;
    egress[e].credit[NONPOSTED] := 1;
    egress[e].posted_announced := 0;
    egress[e].posted_pending := 0;
    egress[e].last_pick := NONPOSTED;
    egress[e].last_refill := NONPOSTED;
    egress[e].was_dry := true;
  end;

  undefine route;
  for i: Port do
    for n: 0..TLPS-1 do
      if !is_none(script[i][n]) then
        route[i * TLPS + n] := script[i][n];
      end;
    end;
  end;
  for id: Id do
    picked[id] := false;
    delivered[id] := false;
  end;
end;

ruleset s: Scenario do
  startstate
  begin
    for i: Port do
      script_length[i] := 0;
      for n: 0..TLPS-1 do
        script[i][n] := scenario_tlp(s, i, n);
        if !is_none(script[i][n]) then
          script_length[i] := script_length[i] + 1;
        end;
      end;
    end;
    reset();
  end;
end;

-- ONE CLOCK CYCLE

-- The rotation that orders ingresses and egresses is a free choice in every cycle. guess is the
-- class whose head egress 0 expects to pick when it reads ahead or refills a full head, and tx0
-- and tx1 are tx_ready.

ruleset arrive0: boolean; arrive1: boolean; tx0: boolean; tx1: boolean;
        posted0: boolean; nonposted0: boolean; rotation: Port; guess: Class do
  rule "cycle"
    (!arrive0 | (!ingress[0].paced & ingress[0].count < FIFO_DEPTH
                 & (ingress[0].receiving | ingress[0].started < script_length[0])))
    & (!arrive1 | (!ingress[1].paced & ingress[1].count < FIFO_DEPTH
                   & (ingress[1].receiving | ingress[1].started < script_length[1])))
    & (!posted0 | egress[0].credit[POSTED] = 0)
    & (!nonposted0 | (egress[0].credit[NONPOSTED] = 0 & !partner_wants_posted()))
    & (guess = POSTED | (egress[0].head[POSTED].valid & egress[0].head[NONPOSTED].valid))
    & (!tx0 | egress[0].staging[egress[0].front].valid)
    & (!tx1 | egress[1].staging[egress[1].front].valid)
  ==>
  var
    start: array [Port] of Egress;
    lanes: array [Pair] of Lane;
    announced: array [Port] of array [Class] of Announce;
    counted: array [Port] of array [Class] of boolean;
    written_before: array [Addr] of boolean;
    stamp_base: array [Port] of Small;

    has_pick: array [Port] of boolean;
    pick: array [Port] of Class;
    predicted: array [Port] of Class;
    has_prediction: array [Port] of boolean;

    request: array [Port] of array [Bit] of Request;
    granted: array [Port] of 0..NONE;
    offered: array [Port] of 0..NONE;
    bank_read: array [Bank] of boolean;
    link_read: array [Pair] of boolean;
    link_row: array [Pair] of Row;
    bank_offer: array [Bank] of boolean;
    link_offer: boolean;
    pair_offered: array [Port] of boolean;
    new_flight: array [Port] of Flight;
    r: Request;

    scheduled: array [Port] of array [Slot] of boolean;
    going: array [Port] of array [Slot] of boolean;
    link_busy: array [Pair] of boolean;
    link_target: array [Pair] of Addr;
    link_writes: array [Pair] of boolean;
    lw_new: array [Pair] of Lane;
    best: 0..8;
    rank_here: 0..8;

    want: array [Port] of boolean;
    own: array [Port] of boolean;
    pred: array [Port] of Ref;
    window_next: array [Port] of Ref;
    write_pair: array [Port] of Pair;
    matched: array [Port] of boolean;
    pair_taken: array [Pair] of boolean;
    first_queue: array [Port] of array [Class] of boolean;
    written: array [Port] of boolean;
    written_addr: array [Port] of Addr;
    written_from_end: array [Port] of 0..MAX_CELLS;

    h: FifoCell;
    info: Info;
    a: Addr;
    b: Bank;
    bank: Bank;
    found: boolean;
    fit: boolean;
    score: 0..15;
    best_score: 0..15;
    avoid: Pair;
    has_avoid: boolean;
    i: Port;
    o: Port;
    k: Index;
    c: Class;
    j: Chain;
    f: Flight;
    p: Pointer;
    moved: array [Class] of array [Chain] of boolean;
    to_free: array [Addr] of boolean;
    q: StageSlot;
    lowest: Position;
    shift: Position;
    any: boolean;
    reading: boolean;
    s0: Slot;
    progress: boolean;
    cooperative: boolean;
    follow: boolean;
    base_pos: Position;
    length: 0..MAX_CELLS;
    base_slot: StageSlot;
    aged_port: array [Pair] of boolean;
    slot_waiting: array [Pair] of boolean;
    deferred_new: array [Pair] of Deferred;
    late_new: array [Pair] of LateEntry;
    chosen: array [Port] of Bank;
    named_bank: array [Bank] of boolean;
    placed: array [Port] of boolean;
    defer: boolean;
    late_entry: boolean;
    keep: boolean;
    use_new: boolean;
    could_arrive: array [Port] of boolean;
    could_return: boolean;
  begin
    progress := false;
    cooperative := true;
    for x: Port do
      could_arrive[x] := !ingress[x].paced & ingress[x].count < FIFO_DEPTH
                         & (ingress[x].receiving | ingress[x].started < script_length[x]);
    end;
    could_return := (egress[0].credit[NONPOSTED] = 0 & !partner_wants_posted()) != nonposted0
                    | (egress[0].credit[POSTED] = 0) != posted0;
    start := egress;
    lanes := lw;
    announced := chain_new;
    counted := tlp_new;
    stamp_base := posted_written;
    for x: Addr do
      written_before[x] := entry_written[x];
      to_free[x] := false;
    end;
    for x: Port do
      for y: Class do
        undefine chain_new[x][y];
        chain_new[x][y].valid := false;
        tlp_new[x][y] := false;
      end;
    end;
    for y: Pair do
      undefine lw_new[y];
      lw_new[y].valid := false;
      link_writes[y] := false;
      undefine link_target[y];
    end;

    -- PICKS, FROM REGISTERS
    for x: Port do
      has_pick[x] := false;
      undefine pick[x];
      for n: 0..1 do
        c := (start[x].last_pick + 1 + n) % 2;
        if !has_pick[x] & may_pick(x, c) then
          has_pick[x] := true;
          pick[x] := c;
        end;
      end;
      has_prediction[x] := false;
      undefine predicted[x];
      if x = 0 then
        if start[x].head[guess].valid then
          has_prediction[x] := true;
          predicted[x] := guess;
        elsif start[x].head[1 - guess].valid then
          has_prediction[x] := true;
          predicted[x] := 1 - guess;
        end;
      elsif start[x].head[POSTED].valid then
        has_prediction[x] := true;
        predicted[x] := POSTED;
      end;
    end;

    -- READ REQUESTS
    for x: Port do
      for n: Bit do
        undefine request[x][n];
        request[x][n].valid := false;
      end;
      reading := false;
      if start[x].cont.valid then
        reading := exists y: Index do y < start[x].cont.cells & !start[x].cont.granted[y] end;
      end;

      -- bits 0 and 1: the committed TLP, the head that may be picked, or the head whose refill
      -- was granted last cycle
      any := false;
      follow := false;
      if reading then
        any := true;
        c := start[x].cont.class;
        base_pos := start[x].cont.start;
        length := start[x].cont.cells;
        base_slot := start[x].cont.base;
      elsif has_prediction[x] & start[x].head[predicted[x]].cells > 1 then
        any := true;
        c := predicted[x];
        base_pos := start[x].head[c].start;
        length := start[x].head[c].cells;
        base_slot := start[x].fill;
      elsif start[x].flight.valid then
        if start[x].flight.kind = REFILL & !start[x].head[start[x].flight.class].valid then
          any := true;
          follow := true;
          c := start[x].flight.class;
          base_pos := start[x].ptr[c][start[x].flight.chain].pos;
          length := 2;
          base_slot := start[x].fill;
        end;
      end;
      if any then
        for y: Chain do
          p := start[x].ptr[c][y];
          if p.state = KNOWN & !in_flight(x, c, y) then
            fit := p.pos > base_pos & p.pos < base_pos + length;
            if fit & follow then
              fit := !p.info.first;
            end;
            if fit then
              q := (base_slot + p.pos - base_pos) % STAGING;
              if !start[x].staging[q].valid then
                -- bit 0 carries the older cell
                if y = 0 then
                  o := 0;
                else
                  o := 1;
                end;
                if start[x].ptr[c][1 - y].state != EMPTY then
                  if p.pos < start[x].ptr[c][1 - y].pos then o := 0; else o := 1; end;
                end;
                request[x][o].valid := true;
                request[x][o].kind := reading ? CONTINUATION : EARLY;
                request[x][o].class := c;
                request[x][o].chain := y;
                request[x][o].addr := p.addr;
                request[x][o].need := p.need;
                request[x][o].rank := staged_cells(x) <= 2 ? 0 : 2;
              end;
            end;
          end;
        end;
      end;

      -- bit 2, a head refill, also right behind a refill granted last cycle
      for n: 0..1 do
        c := (start[x].last_refill + 1 + n) % 2;
        if !request[x][2].valid & class_exists(x, c) then
          any := !start[x].head[c].valid;
          if !any & has_prediction[x] then
            any := predicted[x] = c;
          end;
          if any then
            for y: Chain do
              p := start[x].ptr[c][y];
              if p.state = KNOWN & !in_flight(x, c, y) then
                if p.info.first then
                  fit := true;
                  if request[x][2].valid then
                    fit := p.pos < start[x].ptr[c][request[x][2].chain].pos;
                  end;
                  -- No unread first cell may lie before it: the other pointer is ahead, or
                  -- holds the cell just before it, which is not a first cell or is being
                  -- refilled.
                  if start[x].ptr[c][1 - y].state != EMPTY & FAULT != 8 then
                    if start[x].ptr[c][1 - y].pos < p.pos then
                      fit := fit & start[x].ptr[c][1 - y].state = KNOWN
                             & start[x].ptr[c][1 - y].pos = p.pos - 1;
                      if fit then
                        fit := !start[x].ptr[c][1 - y].info.first
                               | (in_flight(x, c, 1 - y) & start[x].flight.kind = REFILL);
                      end;
                    end;
                  end;
                  if fit then
                    request[x][2].valid := true;
                    request[x][2].kind := REFILL;
                    request[x][2].class := c;
                    request[x][2].chain := y;
                    request[x][2].addr := p.addr;
                    request[x][2].need := p.need;
                    request[x][2].rank := start[x].was_dry ? 1 : 3;
                  end;
                end;
              end;
            end;
          end;
        end;
      end;
    end;

    -- LINK SLOTS, ONE PER PAIR FROM REGISTERS
    -- A late own entry holds its pair's link write port. Otherwise a slot that has waited
    -- AGE_LIMIT cycles goes first and takes the pair's link read port as well, then the ingresses
    -- in rotating order, the older slot of an ingress first.
    for y: Pair do
      link_busy[y] := late[y].valid;
      aged_port[y] := false;
      slot_waiting[y] := false;
    end;
    for x: Port do
      for s: Slot do
        scheduled[x][s] := false;
        going[x][s] := false;
        if ingress[x].slot[s].valid then
          slot_waiting[pair_of(ingress[x].slot[s].target)] := true;
        end;
      end;
    end;
    for y: Pair do
      best := 8;
      undefine o;
      undefine s0;
      if !late[y].valid then
        for x: Port do
          for s: Slot do
            if ingress[x].slot[s].valid then
              if pair_of(ingress[x].slot[s].target) = y then
                rank_here := 2 * distance(x, rotation) + (s = ingress[x].older ? 0 : 1);
                if ingress[x].slot[s].age < AGE_LIMIT then
                  rank_here := rank_here + 4;
                end;
                if rank_here < best then
                  best := rank_here;
                  o := x;
                  s0 := s;
                end;
              end;
            end;
          end;
        end;
      end;
      if best < 8 then
        scheduled[o][s0] := true;
        link_busy[y] := true;
        aged_port[y] := best < 4;
      end;
    end;

    -- READ GRANTS, TWO GRANT-ACCEPT ITERATIONS
    for x: Port do
      granted[x] := NONE;
    end;
    for y: Bank do
      bank_read[y] := false;
    end;
    for y: Pair do
      link_read[y] := false;
      undefine link_row[y];
    end;
    for iteration: 0..1 do
      for x: Port do
        offered[x] := NONE;
      end;
      for y: Pair do
        for z: Bank do
          bank_offer[z] := false;
        end;
        link_offer := false;
        for x: Port do
          pair_offered[x] := false;
        end;
        for rank: Rank do
          for d: 0..1 do
            o := (rotation + d) % 2;
            for n: Bit do
              r := request[o][n];
              if r.valid & granted[o] = NONE & !pair_offered[o] then
                if r.rank = rank & pair_of(r.addr) = y then
                  b := bank_of(r.addr);
                  fit := !bank_read[b] & !bank_offer[b]
                         & (!r.need | (!link_read[y] & !link_offer & !aged_port[y]));
                  -- the bank of a deferred write, and the row of a late own entry
                  if deferred[y].valid then
                    if bank_of(deferred[y].cell) = b then fit := false; end;
                  end;
                  if late[y].valid & r.need then
                    if row_of(late[y].cell) = row_of(r.addr) then fit := false; end;
                  end;
                  if fit then
                    bank_offer[b] := true;
                    if r.need then link_offer := true; end;
                    pair_offered[o] := true;
                    -- an egress keeps its best offer, lowest rank then lowest bit
                    if offered[o] = NONE then
                      offered[o] := n;
                    elsif request[o][offered[o]].rank > rank
                          | (request[o][offered[o]].rank = rank & offered[o] > n) then
                      offered[o] := n;
                    end;
                  end;
                end;
              end;
            end;
          end;
        end;
      end;
      for x: Port do
        if offered[x] != NONE then
          r := request[x][offered[x]];
          cover bank_read[2 * pair_of(r.addr) + 1 - bank_of(r.addr) % 2] "two reads in one pair";
          granted[x] := offered[x];
          bank_read[bank_of(r.addr)] := true;
          if r.need then
            assert !link_read[pair_of(r.addr)] "two link reads in one pair";
            link_read[pair_of(r.addr)] := true;
            link_row[pair_of(r.addr)] := row_of(r.addr);
          end;
        end;
      end;
    end;

    for x: Port do
      undefine new_flight[x];
      new_flight[x].valid := false;
      if granted[x] != NONE then
        r := request[x][granted[x]];
        a := r.addr;
        assert !free[a] & stored[a] "read of a cell not written";
        p := start[x].ptr[r.class][r.chain];
        if !r.need then
          assert !written_before[a] | p.held | lane_shows(a)
            "read skipped the link memory for an entry written and not held";
        end;
        new_flight[x].valid := true;
        new_flight[x].kind := r.kind;
        new_flight[x].class := r.class;
        new_flight[x].chain := r.chain;
        new_flight[x].addr := a;
        new_flight[x].link := r.need;
        if r.need then
          new_flight[x].next_valid := entry_written[a];
          if entry_written[a] then
            assert !isundefined(next_field[a]) "link read of an entry not yet in the link memory";
            new_flight[x].link_next := next_field[a];
            new_flight[x].link_info := info_field[a];
          end;
        else
          new_flight[x].next_valid := false;
        end;
        -- An early read is kept if its head is picked in the grant cycle, or in the arrival cycle
        -- when no pick came in the grant cycle. A refill is kept unless its head is full and not
        -- picked when it arrives.
        new_flight[x].decide_late := false;
        switch r.kind
        case CONTINUATION:
          new_flight[x].keep := true;
        case EARLY:
          if FAULT = 3 then
            new_flight[x].keep := true;
          elsif has_pick[x] then
            new_flight[x].keep := pick[x] = r.class;
          else
            new_flight[x].keep := false;
            new_flight[x].decide_late := true;
          end;
        case REFILL:
          new_flight[x].keep := false;
          new_flight[x].decide_late := true;
          egress[x].last_refill := r.class;
        end;
      end;
    end;

    -- PAIR MATCH FROM REGISTERS
    -- Cells that write their own entry go first and take only pairs whose link write port is
    -- free. The predecessor wait and the rule of one first cell per queue come after the match
    -- and leave the matched pair unused.
    for x: Port do
      want[x] := false;
      own[x] := false;
      matched[x] := false;
      placed[x] := false;
      written[x] := false;
      undefine pred[x];
      undefine window_next[x];
      undefine write_pair[x];
      undefine written_addr[x];
      undefine written_from_end[x];
      undefine chosen[x];
      if ingress[x].count > 0 then
        h := ingress[x].fifo[0];
        want[x] := !(ingress[x].slot[0].valid & ingress[x].slot[1].valid);
        if h.first then
          want[x] := want[x] & h.age = 2;
          pred[x] := queue[h.egress][h.class].last[0];
          window_next[x] := queue[h.egress][h.class].last[1];
        else
          pred[x] := ingress[x].window[0];
          window_next[x] := ingress[x].window[1];
          if ingress[x].left <= 2 then
            own[x] := ingress[x].successor[2 - ingress[x].left].valid;
          end;
        end;
      end;
    end;

    for y: Pair do
      pair_taken[y] := deferred[y].valid;
    end;
    for x: Port do
      for y: Class do
        first_queue[x][y] := false;
      end;
    end;
    for group: 0..1 do
      for d: 0..1 do
        i := (rotation + d) % 2;
        if want[i] & (own[i] = (group = 0)) then
          h := ingress[i].fifo[0];
          has_avoid := false;
          undefine avoid;
          if !h.first then
            has_avoid := true;
            avoid := pair_of(ingress[i].window[1].addr);
          end;
          found := false;
          best_score := 0;
          for y: Pair do
            fit := !pair_taken[y] & best_rows(y) > 0;
            if own[i] then
              fit := fit & !slot_waiting[y] & !late[y].valid;
            end;
            if fit then
              score := best_rows(y);
              if !slot_waiting[y] & !late[y].valid then
                score := score + 8;
              end;
              if has_avoid then
                if y != avoid then score := score + 4; end;
              else
                score := score + 4;
              end;
              if score > best_score then
                found := true;
                best_score := score;
                write_pair[i] := y;
              end;
            end;
          end;
          if found then
            matched[i] := true;
            pair_taken[write_pair[i]] := true;
            placed[i] := true;

            -- a predecessor that is unwritten and at the head of another FIFO
            if pred[i].valid then
              if !pred[i].written then
                o := pred[i].owner;
                assert o != i "predecessor owed by the same ingress";
                if ingress[o].count > 0 & ingress[o].left = pred[i].from_end then
                  cover true "predecessor at another FIFO head";
                  placed[i] := false;
                end;
              end;
            end;
            if h.first then
              if first_queue[h.egress][h.class] then
                placed[i] := false;
              end;
              if placed[i] then
                first_queue[h.egress][h.class] := true;
              end;
            end;
          end;
        end;
      end;
    end;

    -- The row of an own entry is the ready row of a bank chosen before the read grants, one that
    -- no read request names if possible.
    for z: Bank do
      named_bank[z] := false;
    end;
    for x: Port do
      for n: Bit do
        if request[x][n].valid then
          named_bank[bank_of(request[x][n].addr)] := true;
        end;
      end;
    end;
    for x: Port do
      if placed[x] & own[x] then
        found := false;
        for half: 0..1 do
          b := 2 * write_pair[x] + half;
          if free_rows(b) > 0 then
            if !found then
              found := true;
              chosen[x] := b;
            elsif named_bank[chosen[x]] & !named_bank[b] then
              chosen[x] := b;
            elsif named_bank[chosen[x]] = named_bank[b] & free_rows(b) > free_rows(chosen[x]) then
              chosen[x] := b;
            end;
          end;
        end;
      end;
    end;

    -- LINK WRITES FROM SLOTS
    -- A slot whose row the pair reads in this cycle stays for another cycle.
    for x: Port do
      for s: Slot do
        if scheduled[x][s] then
          a := ingress[x].slot[s].target;
          going[x][s] := true;
          if link_read[pair_of(a)] then
            if link_row[pair_of(a)] = row_of(a) & FAULT != 2 then
              cover true "slot held by a link read of its row";
              going[x][s] := false;
            end;
          end;
          if going[x][s] then
            link_writes[pair_of(a)] := true;
            link_target[pair_of(a)] := a;
          end;
        end;
      end;
    end;

    -- slots that go, into the link memory
    for x: Port do
      for s: Slot do
        if going[x][s] then
          a := ingress[x].slot[s].target;
          if link_read[pair_of(a)] then
            assert link_row[pair_of(a)] != row_of(a) "read and write of one link row";
          end;
          assert !free[a] & content[a] = ingress[x].slot[s].tag "link write into a freed cell";
          progress := true;
          assert isundefined(next_field[a]) "entry written twice";
          next_field[a] := ingress[x].slot[s].named;
          info_field[a] := ingress[x].slot[s].info;
          lw_new[pair_of(a)].valid := true;
          lw_new[pair_of(a)].cell := a;
          lw_new[pair_of(a)].named := ingress[x].slot[s].named;
          lw_new[pair_of(a)].info := ingress[x].slot[s].info;
          undefine ingress[x].slot[s];
          ingress[x].slot[s].valid := false;
          if ingress[x].slot[1 - s].valid then
            ingress[x].older := 1 - s;
          end;
        end;
      end;
    end;

    -- WRITES OF THE CELLS DEFERRED AND OWN ENTRIES LEFT LAST CYCLE
    for y: Pair do
      if deferred[y].valid then
        a := deferred[y].cell;
        assert !free[a] & !stored[a] "deferred write into a cell not placed";
        assert !bank_read[bank_of(a)] "bank read and written in one cycle";
        stored[a] := true;
        progress := true;
      end;
      if late[y].valid then
        a := late[y].cell;
        if link_read[y] then
          assert link_row[y] != row_of(a) "read and write of one link row";
        end;
        assert !free[a] & entry_written[a] "late own entry into a cell not placed";
        assert isundefined(next_field[a]) "entry written twice";
        next_field[a] := late[y].named;
        info_field[a] := late[y].info;
        progress := true;
      end;
      undefine deferred_new[y];
      deferred_new[y].valid := false;
      undefine late_new[y];
      late_new[y].valid := false;
    end;

    -- CELL PLACEMENT, BANK SETTLED AFTER THE READS
    -- A cell that finds no bank of its pair free of reads is written in the next cycle into the
    -- bank with more free rows (an own-entry cell into its chosen bank). An own entry whose cell
    -- does not land in the chosen bank, or whose row the pair's link memory reads, is written in
    -- the next cycle.
    for d: 0..1 do
      i := (rotation + d) % 2;
      if placed[i] then
        h := ingress[i].fifo[0];
        defer := false;
        late_entry := false;
        found := false;
        undefine bank;
        if own[i] then
          if !bank_read[chosen[i]] then
            found := true;
            bank := chosen[i];
          else
            b := chosen[i] + 1 - 2 * (chosen[i] % 2);
            if !bank_read[b] & free_rows(b) > 0 then
              found := true;
              bank := b;
            end;
          end;
        else
          for half: 0..1 do
            b := 2 * write_pair[i] + half;
            cover bank_read[b] & free_rows(b) > 0 "write moved to the other bank by a read";
            if !bank_read[b] & free_rows(b) > 0 then
              if !found then
                found := true;
                bank := b;
              elsif free_rows(b) > free_rows(bank) then
                bank := b;
              end;
            end;
          end;
        end;
        if !found then
          defer := true;
          if own[i] then
            bank := chosen[i];
          else
            bank := 2 * write_pair[i];
            if free_rows(bank + 1) > free_rows(bank) then bank := bank + 1; end;
          end;
        end;
        a := lowest_free(bank);
        if own[i] then
          late_entry := defer | bank != chosen[i];
          if link_read[write_pair[i]] then
            if link_row[write_pair[i]] = row_of(a) then late_entry := true; end;
          end;
        end;
        cover defer "cell deferred";

        assert free[a] & !named_anywhere(a) "cell allocated twice";
        assert isundefined(next_field[a]) & !entry_written[a] "fresh cell has an entry";
        free[a] := false;
        content[a] := h.tag;
        if defer then
          deferred_new[write_pair[i]].valid := true;
          deferred_new[write_pair[i]].cell := a;
        else
          stored[a] := true;
        end;
        written[i] := true;
        progress := true;
        written_addr[i] := a;
        if h.first then
          written_from_end[i] := h.cells;
        else
          written_from_end[i] := ingress[i].left;
        end;

        -- own entry, owed to a cell placed earlier, broadcast and marked now in either case
        cover own[i] & ingress[i].left = 2 "successor_0 written";
        cover own[i] & ingress[i].left = 1 "successor_1 written";
        if own[i] then
          assert !link_writes[write_pair[i]] "own entry on a busy link port";
          s0 := 2 - ingress[i].left;
          if late_entry then
            late_new[write_pair[i]].valid := true;
            late_new[write_pair[i]].cell := a;
            late_new[write_pair[i]].named := ingress[i].successor[s0].named;
            late_new[write_pair[i]].info := ingress[i].successor[s0].info;
          else
            if link_read[write_pair[i]] then
              assert link_row[write_pair[i]] != row_of(a) "read and write of one link row";
            end;
            next_field[a] := ingress[i].successor[s0].named;
            info_field[a] := ingress[i].successor[s0].info;
          end;
          link_writes[write_pair[i]] := true;
          link_target[write_pair[i]] := a;
          lw_new[write_pair[i]].valid := true;
          lw_new[write_pair[i]].cell := a;
          lw_new[write_pair[i]].named := ingress[i].successor[s0].named;
          lw_new[write_pair[i]].info := ingress[i].successor[s0].info;
          undefine ingress[i].successor[s0];
          ingress[i].successor[s0].valid := false;
        end;

        -- info of the cell, carried by the entry that will name it
        undefine info;
        info.first := h.first;
        if h.first then
          tlp_new[h.egress][h.class] := true;
          queue_order[h.egress][h.class][queue_count[h.egress][h.class]] := h.tag.id;
          queue_count[h.egress][h.class] := queue_count[h.egress][h.class] + 1;
          if h.class = POSTED then
            posted_written[h.egress] := (posted_written[h.egress] + 1) % 8;
          else
            info.stamp := stamp_base[h.egress];
          end;
        end;

        -- the entry of the predecessor: slot, hand-off or announcement
        if !pred[i].valid then
          chain_new[h.egress][h.class].valid := true;
          chain_new[h.egress][h.class].addr := a;
          chain_new[h.egress][h.class].info := info;
          chain_new[h.egress][h.class].need := own[i] & FAULT != 6;
        elsif pred[i].written then
          if !ingress[i].slot[0].valid then
            s0 := 0;
          else
            s0 := 1;
          end;
          assert !ingress[i].slot[s0].valid "no free link slot";
          if ingress[i].slot[1 - s0].valid then
            ingress[i].older := 1 - s0;
          else
            ingress[i].older := s0;
          end;
          ingress[i].slot[s0].valid := true;
          ingress[i].slot[s0].target := pred[i].addr;
          ingress[i].slot[s0].named := a;
          ingress[i].slot[s0].info := info;
          ingress[i].slot[s0].tag := content[pred[i].addr];
          ingress[i].slot[s0].age := 0;
        else
          o := pred[i].owner;
          s0 := 2 - pred[i].from_end;
          assert !ingress[o].successor[s0].valid "successor owed twice";
          ingress[o].successor[s0].valid := true;
          ingress[o].successor[s0].named := a;
          ingress[o].successor[s0].info := info;
        end;

        -- queue and ingress registers
        if h.first then
          if h.cells >= 3 then
            queue[h.egress][h.class].last[0].valid := true;
            queue[h.egress][h.class].last[0].written := false;
            undefine queue[h.egress][h.class].last[0].addr;
            queue[h.egress][h.class].last[0].owner := i;
            queue[h.egress][h.class].last[0].from_end := 2;
          elsif h.cells = 2 then
            undefine queue[h.egress][h.class].last[0];
            queue[h.egress][h.class].last[0].valid := true;
            queue[h.egress][h.class].last[0].written := true;
            queue[h.egress][h.class].last[0].addr := a;
          else
            queue[h.egress][h.class].last[0] := queue[h.egress][h.class].last[1];
          end;
          undefine queue[h.egress][h.class].last[1];
          queue[h.egress][h.class].last[1].valid := true;
          if h.cells >= 2 then
            queue[h.egress][h.class].last[1].written := false;
            queue[h.egress][h.class].last[1].owner := i;
            queue[h.egress][h.class].last[1].from_end := 1;
          else
            queue[h.egress][h.class].last[1].written := true;
            queue[h.egress][h.class].last[1].addr := a;
          end;
          ingress[i].left := h.cells - 1;
        else
          ingress[i].left := ingress[i].left - 1;
        end;
        if h.last then
          for s: 0..1 do
            undefine ingress[i].window[s];
            ingress[i].window[s].valid := false;
          end;
        else
          ingress[i].window[0] := window_next[i];
          undefine ingress[i].window[1];
          ingress[i].window[1].valid := true;
          ingress[i].window[1].written := true;
          ingress[i].window[1].addr := a;
        end;

        for n: 0..FIFO_DEPTH-2 do
          ingress[i].fifo[n] := ingress[i].fifo[n + 1];
        end;
        undefine ingress[i].fifo[FIFO_DEPTH-1];
        ingress[i].count := ingress[i].count - 1;
      end;
    end;

    -- Held references to the cells written now take their addresses.
    for x: Port do
      if written[x] then
        for e: Port do
          for y: Class do
            for s: 0..1 do
              if queue[e][y].last[s].valid then
                if !queue[e][y].last[s].written then
                  if queue[e][y].last[s].owner = x & queue[e][y].last[s].from_end = written_from_end[x] then
                    undefine queue[e][y].last[s];
                    queue[e][y].last[s].valid := true;
                    queue[e][y].last[s].written := true;
                    queue[e][y].last[s].addr := written_addr[x];
                  end;
                end;
              end;
            end;
          end;
        end;
        for z: Port do
          for s: 0..1 do
            if ingress[z].window[s].valid then
              if !ingress[z].window[s].written then
                if ingress[z].window[s].owner = x & ingress[z].window[s].from_end = written_from_end[x] then
                  undefine ingress[z].window[s];
                  ingress[z].window[s].valid := true;
                  ingress[z].window[s].written := true;
                  ingress[z].window[s].addr := written_addr[x];
                end;
              end;
            end;
          end;
        end;
      end;
    end;

    deferred := deferred_new;
    late := late_new;
    for x: Port do
      for s: Slot do
        if ingress[x].slot[s].valid & ingress[x].slot[s].age < AGE_LIMIT then
          if !written[x] | ingress[x].slot[s].named != written_addr[x] then
            ingress[x].slot[s].age := ingress[x].slot[s].age + 1;
          end;
        end;
      end;
    end;

    -- lw_named_written: the named cell's entry written before, or by another pair now
    for y: Pair do
      if lw_new[y].valid then
        a := lw_new[y].named;
        lw_new[y].named_written := written_before[a];
        for z: Pair do
          if z != y & link_writes[z] then
            if link_target[z] = a then lw_new[y].named_written := true; end;
          end;
        end;
      end;
    end;
    for y: Pair do
      if lw_new[y].valid then
        entry_written[lw_new[y].cell] := true;
      end;
    end;

    -- EGRESS, END OF THE CYCLE
    for x: Port do
      egress[x].was_dry := forall s: StageSlot do !start[x].staging[s].valid end;

      -- tx, one cell a cycle while the link layer takes it
      q := start[x].front;
      if x = 0 then any := tx0; else any := tx1; end;
      if any != start[x].staging[q].valid then cooperative := false; end;
      if any then
        progress := true;
        k := start[x].staging[q].tag.index;
        assert send_count[x] > 0 "cell sent before its TLP was picked";
        if k = 0 then
          assert isundefined(send_index[x]) "TLP started inside another";
        else
          assert !isundefined(send_index[x]) "cell sent out of order";
          assert send_index[x] = k "cell sent out of order";
        end;
        assert start[x].staging[q].tag.id = send_order[x][0] "cell of another TLP sent";
        undefine egress[x].staging[q];
        egress[x].staging[q].valid := false;
        egress[x].front := (q + 1) % STAGING;
        if k + 1 = route[send_order[x][0]].cells then
          delivered[send_order[x][0]] := true;
          for n: 0..STAGING-2 do
            if isundefined(send_order[x][n + 1]) then
              undefine send_order[x][n];
            else
              send_order[x][n] := send_order[x][n + 1];
            end;
          end;
          undefine send_order[x][STAGING-1];
          send_count[x] := send_count[x] - 1;
          undefine send_index[x];
        else
          send_index[x] := k + 1;
        end;
      end;

      -- pick: the head cell goes to staging and the TLP is committed
      if has_pick[x] then
        progress := true;
        c := pick[x];
        assert c = POSTED | older_posted_picked(start[x].head[c].id) "request passed an older posted TLP";
        picked[start[x].head[c].id] := true;
        send_order[x][send_count[x]] := start[x].head[c].id;
        send_count[x] := send_count[x] + 1;
        egress[x].last_pick := c;
        if x = 0 then
          egress[x].credit[c] := 0;
        end;
        if c = POSTED then
          egress[x].posted_pending := egress[x].posted_pending - 1;
        end;
        q := start[x].fill;
        egress[x].staging[q].valid := true;
        egress[x].staging[q].tag.id := start[x].head[c].id;
        egress[x].staging[q].tag.index := 0;
        undefine egress[x].cont;
        egress[x].cont.valid := true;
        egress[x].cont.class := c;
        egress[x].cont.id := start[x].head[c].id;
        egress[x].cont.cells := start[x].head[c].cells;
        egress[x].cont.start := start[x].head[c].start;
        egress[x].cont.base := q;
        for y: Index do
          egress[x].cont.granted[y] := y = 0;
        end;
        egress[x].fill := (q + start[x].head[c].cells) % STAGING;
        undefine egress[x].head[c];
        egress[x].head[c].valid := false;
      end;

      -- pointers: read data of the last grant, then the broadcast
      for y: Class do
        for z: Chain do
          moved[y][z] := false;
        end;
      end;
      f := start[x].flight;
      if f.valid then
        keep := f.keep;
        use_new := false;
        if f.decide_late then
          if f.kind = EARLY then
            if has_pick[x] then
              keep := pick[x] = f.class;
              use_new := keep;
            end;
            cover keep "early read kept by the pick of its arrival cycle";
          else
            keep := !start[x].head[f.class].valid;
            if has_pick[x] then
              if pick[x] = f.class then keep := true; end;
            end;
            cover keep & start[x].head[f.class].valid "refill kept by the pick of its arrival cycle";

            -- out of queue order: the other pointer still names an older first cell
            p := start[x].ptr[f.class][1 - f.chain];
            if p.state = KNOWN & FAULT != 8 then
              if p.info.first & p.pos < start[x].ptr[f.class][f.chain].pos then
                cover true "refill out of queue order dropped";
                keep := false;
              end;
            end;
          end;
        end;
        cover f.kind = EARLY & !keep "early read dropped";
        cover f.kind = REFILL & !keep "refill dropped";
        cover f.link & !f.next_valid "link read before the entry was written";
        cover !f.link & keep & start[x].ptr[f.class][f.chain].held "read of a held entry";
        cover !f.link & keep & !start[x].ptr[f.class][f.chain].held & lane_shows(f.addr)
          "entry on the broadcast in the rd_valid cycle";
        if keep then
          c := f.class;
          j := f.chain;
          p := start[x].ptr[c][j];
          a := f.addr;
          assert p.state = KNOWN & p.addr = a "pointer changed under its read";
          assert p.info.first = (content[a].index = 0) "entry info names the wrong cell";
          moved[c][j] := true;
          progress := true;
          if f.kind = REFILL then
            assert queue_count[x][c] > 0 "head refill with no TLP written";
            assert content[a].index = 0 & content[a].id = queue_order[x][c][0] "head refill read the wrong cell";
            for n: 0..IDS-2 do
              if isundefined(queue_order[x][c][n + 1]) then
                undefine queue_order[x][c][n];
              else
                queue_order[x][c][n] := queue_order[x][c][n + 1];
              end;
            end;
            undefine queue_order[x][c][IDS-1];
            queue_count[x][c] := queue_count[x][c] - 1;
            assert !egress[x].head[c].valid "head register overwritten";
            egress[x].head[c].valid := true;
            egress[x].head[c].id := content[a].id;
            egress[x].head[c].cells := route[content[a].id].cells;
            if c = NONPOSTED then
              egress[x].head[c].stamp := p.info.stamp;
            end;
            egress[x].head[c].start := p.pos;
          elsif use_new then
            assert egress[x].cont.class = c "read of another class into staging";
            k := p.pos - egress[x].cont.start;
            assert content[a].id = egress[x].cont.id & content[a].index = k "staging took the wrong cell";
            assert !egress[x].cont.granted[k] "cell of the committed TLP read twice";
            egress[x].cont.granted[k] := true;
            q := (egress[x].cont.base + k) % STAGING;
            assert !egress[x].staging[q].valid "staging slot overwritten";
            egress[x].staging[q].valid := true;
            egress[x].staging[q].tag := content[a];
          else
            assert start[x].cont.valid "read into staging with no TLP committed";
            assert c = start[x].cont.class "read of another class into staging";
            k := p.pos - start[x].cont.start;
            assert content[a].id = start[x].cont.id & content[a].index = k "staging took the wrong cell";
            assert picked[content[a].id] "staging took a cell of a TLP not picked";
            q := (start[x].cont.base + k) % STAGING;
            assert !egress[x].staging[q].valid "staging slot overwritten";
            egress[x].staging[q].valid := true;
            egress[x].staging[q].tag := content[a];
          end;

          -- the move, at the end of the cycle after the grant
          if f.link & f.next_valid then
            known_pointer(egress[x].ptr[c][j], f.link_next, f.link_info, true, p.pos + 2);
            to_free[a] := true;
          elsif p.held then
            -- a lane of this cycle that shows the entry of held_next counts as well
            known_pointer(egress[x].ptr[c][j], p.held_next, p.held_info,
                          p.held_named_written | (lane_shows(p.held_next) & FAULT != 7), p.pos + 2);
            to_free[a] := true;
          elsif lane_shows(a) & FAULT != 4 then
            known_pointer(egress[x].ptr[c][j], lanes[lane_for(a)].named, lanes[lane_for(a)].info,
                          lanes[lane_for(a)].named_written & FAULT != 5, p.pos + 2);
            to_free[a] := true;
          else
            assert !written_before[a] "pointer awaits an entry already broadcast";
            await_pointer(egress[x].ptr[c][j], a, p.pos + 2);
          end;
          if FAULT = 1 then to_free[a] := true; end;
        end;
      end;

      for y: Class do
        for z: Chain do
          p := start[x].ptr[y][z];
          if !moved[y][z] then
            if p.state = AWAIT then
              if lane_shows(p.addr) & FAULT != 9 then
                known_pointer(egress[x].ptr[y][z], lanes[lane_for(p.addr)].named,
                              lanes[lane_for(p.addr)].info,
                              lanes[lane_for(p.addr)].named_written & FAULT != 5, p.pos);
                if FAULT != 1 then
                  to_free[p.addr] := true;
                end;
                progress := true;
              end;
            elsif p.state = KNOWN then
              if !p.held then
                if lane_shows(p.addr) then
                  egress[x].ptr[y][z].held := true;
                  egress[x].ptr[y][z].held_next := lanes[lane_for(p.addr)].named;
                  egress[x].ptr[y][z].held_info := lanes[lane_for(p.addr)].info;
                  egress[x].ptr[y][z].held_named_written := lanes[lane_for(p.addr)].named_written;
                  egress[x].ptr[y][z].need := false;
                  progress := true;
                end;
              elsif !p.held_named_written & lane_shows(p.held_next) then
                cover true "held_named_written set after the entry was caught";
                egress[x].ptr[y][z].held_named_written := true;
                progress := true;
              end;
            end;
          end;
        end;
      end;

      -- the first two cells of a queue since reset
      for y: Class do
        if announced[x][y].valid then
          if egress[x].ptr[y][0].state = EMPTY then
            j := 0;
          else
            j := 1;
          end;
          assert egress[x].ptr[y][j].state = EMPTY "third cell announced";
          known_pointer(egress[x].ptr[y][j], announced[x][y].addr, announced[x][y].info,
                        announced[x][y].need, j);
          progress := true;
        end;
        if counted[x][y] & y = POSTED then
          egress[x].posted_announced := (egress[x].posted_announced + 1) % 8;
          egress[x].posted_pending := egress[x].posted_pending + 1;
        end;
      end;

      -- this cycle's grant
      egress[x].flight := new_flight[x];
      if new_flight[x].valid then
        if new_flight[x].kind != REFILL & new_flight[x].keep then
          p := start[x].ptr[new_flight[x].class][new_flight[x].chain];
          assert egress[x].cont.valid "read ahead with no TLP committed";
          k := p.pos - egress[x].cont.start;
          assert !egress[x].cont.granted[k] "cell of the committed TLP read twice";
          egress[x].cont.granted[k] := true;
        end;
      end;

      -- positions are kept relative to the older pointer of each class
      for y: Class do
        if egress[x].ptr[y][0].state != EMPTY & egress[x].ptr[y][1].state != EMPTY then
          lowest := egress[x].ptr[y][0].pos;
          if egress[x].ptr[y][1].pos < lowest then lowest := egress[x].ptr[y][1].pos; end;
          if lowest != 0 then
            shift := lowest;
            for z: Chain do
              egress[x].ptr[y][z].pos := egress[x].ptr[y][z].pos - shift;
            end;
            if egress[x].head[y].valid then
              egress[x].head[y].start := egress[x].head[y].start - shift;
            end;
            if egress[x].cont.valid then
              if egress[x].cont.class = y then
                egress[x].cont.start := egress[x].cont.start - shift;
              end;
            end;
          end;
        end;
      end;

      -- the committed TLP is forgotten once its last cell has arrived
      if egress[x].cont.valid then
        any := exists y: Index do y < egress[x].cont.cells & !egress[x].cont.granted[y] end;
        if !any then
          if egress[x].flight.valid then
            any := egress[x].flight.kind != REFILL & egress[x].flight.keep;
          end;
        end;
        if !any then
          undefine egress[x].cont;
          egress[x].cont.valid := false;
        end;
      end;
      if !egress[x].cont.valid & !egress[x].flight.valid
         & forall y: StageSlot do !egress[x].staging[y].valid end then
        egress[x].fill := 0;
        egress[x].front := 0;
      end;
    end;

    -- FREES, THE BROADCAST AND CHAIN_NEW REGISTERS
    lw := lw_new;
    for x: Addr do
      if to_free[x] then
        free_cell(x);
      end;
    end;

    -- ARRIVALS AND ADMISSION AGE
    for x: Port do
      for n: 0..FIFO_DEPTH-1 do
        if n < ingress[x].count then
          if ingress[x].fifo[n].first & ingress[x].fifo[n].age < 2 then
            ingress[x].fifo[n].age := ingress[x].fifo[n].age + 1;
          end;
        end;
      end;
      if x = 0 then any := arrive0; else any := arrive1; end;
      if !any & could_arrive[x] then
        cooperative := false;
      end;
      if any then
        progress := true;
        if !ingress[x].receiving then
          ingress[x].receiving := true;
          ingress[x].id := x * TLPS + ingress[x].started;
          ingress[x].started := ingress[x].started + 1;
          ingress[x].received := 0;
        end;
        undefine h;
        h.tag.id := ingress[x].id;
        h.tag.index := ingress[x].received;
        h.first := ingress[x].received = 0;
        h.last := ingress[x].received + 1 = route[ingress[x].id].cells;
        h.egress := route[ingress[x].id].egress;
        h.class := route[ingress[x].id].class;
        h.cells := route[ingress[x].id].cells;
        if h.first then h.age := 0; end;
        ingress[x].fifo[ingress[x].count] := h;
        ingress[x].count := ingress[x].count + 1;
        ingress[x].received := ingress[x].received + 1;
        if h.last then
          ingress[x].receiving := false;
          undefine ingress[x].id;
          undefine ingress[x].received;
        end;
      end;
      ingress[x].paced := any;
    end;

    -- CREDITS FROM THE PARTNERS
    if posted0 then egress[0].credit[POSTED] := 1; end;
    if nonposted0 then egress[0].credit[NONPOSTED] := 1; end;
    if posted0 | nonposted0 then
      progress := true;
    end;
    if could_return then
      cooperative := false;
    end;

    -- PROGRESS
    if progress | finished() then
      stalled := 0;
    elsif cooperative then
      assert stalled < STALL_LIMIT - 1 "no progress: deadlock";
      stalled := stalled + 1;
    end;
  end;
end;

-- DEADLOCK FREEDOM

-- Once every TLP is out and the buffer is quiet the model starts over. Until then, a cycle in
-- which every ingress that can send does, every staged cell is taken and the credit comes
-- back when the partner may return it must make progress, or stalled counts up to a deadlock.
rule "every TLP delivered"
  finished()
==>
begin
  for a: Addr do
    if !free[a] then
      assert exists x: Port do exists c: Class do exists s: 0..1 do
        ref_names(queue[x][c].last[s], a) end end end "cell leaked";
    end;
  end;
  for x: Port do
    for c: Class do
      for s: 0..1 do
        if queue[x][c].last[s].valid then
          assert queue[x][c].last[s].written "queue tail never written";
          assert !free[queue[x][c].last[s].addr] "queue tail freed";
        end;
      end;
    end;
  end;
  reset();
end;

-- INVARIANTS

invariant "a free cell holds nothing"
  forall a: Addr do free[a] -> (isundefined(content[a].id) & !stored[a] & !entry_written[a]) end;

invariant "the entry-written map follows the link memory"
  forall a: Addr do !free[a] ->
    (entry_written[a] = (!isundefined(next_field[a]) | exists p: Pair do late[p].valid & late[p].cell = a end))
  end;
