-- Not modelled: admission and pools, done events and credit release, tx beats and tx_ready,
-- the chase reads of the next first cell, refills while the head is still held, and the first
-- beat hold. Placement takes the lowest free row of the bank with most free rows in place of the
-- allocator's held rows and pair ranking, and a cell returns to the free map in its free cycle.

-- CONSTANTS

const
  FAULT: 0;                -- 0 none, else the number of a deliberately broken rule
  BANKS: 4;
  ROWS: 2;
  CELLS: 8;
  PAIRS: 2;
  FIFO_DEPTH: 2;           -- ingress cell FIFO
  STAGING: 2;
  TLPS: 2;                 -- TLPs sent by ingress 0, ingress 1 sends one
  MAX_CELLS: 2;
  AGE_LIMIT: 2;            -- cycles before a late next takes its row from the reads
  POSTED: 0;
  NONPOSTED: 1;
  IDS: 4;
  HEAD: 0;
  CONTINUATION: 1;
  EARLY: 2;

-- TYPES

type
  Addr: 0..CELLS-1;
  Bank: 0..BANKS-1;
  Row: 0..ROWS-1;
  Pair: 0..PAIRS-1;
  Port: 0..1;
  Class: 0..1;
  Slot: 0..1;
  Id: 0..IDS-1;            -- ingress * TLPS + number
  Index: 0..MAX_CELLS-1;
  Length: 1..MAX_CELLS;
  Small: 0..7;
  Option: 0..6;            -- 0 idle, 1 next cell, 2 to 6 start a TLP (see start_of)
  Kind: 0..2;

  Tag: record              -- what a cell holds, for the checks
    id: Id;
    index: Index;
  end;

  FifoCell: record
    tag: Tag;
    first: boolean;
    last: boolean;
    egress: Port;
    class: Class;
  end;

  LateNext: record
    valid: boolean;
    cell: Addr;            -- predecessor, whose next field is written
    next: Addr;
    age: 0..AGE_LIMIT;
    tag: Tag;              -- what the predecessor held when the slot was loaded
  end;

  Ingress: record
    started: 0..TLPS;
    receiving: boolean;
    id: Id;
    egress: Port;
    class: Class;
    cells: Length;
    received: 0..MAX_CELLS;
    paced: boolean;        -- a cell arrived last cycle, and a cell takes two beats
    count: 0..FIFO_DEPTH;
    fifo: array [0..FIFO_DEPTH-1] of FifoCell;
    previous: Addr;        -- last cell written, while the TLP is open
    successor_valid: boolean;
    successor: Addr;       -- first cell of the queue's next TLP, for the open TLP's last cell
    pending: array [Slot] of LateNext;
    older: Slot;
  end;

  Queue: record
    seen: boolean;
    open: boolean;         -- the tail TLP has no last cell written yet
    owner: Port;
    tail: Addr;            -- last cell of the closed tail TLP
  end;

  Priority: record
    valid: boolean;
    port: Port;
    slot: Slot;
    row: Row;
  end;

  Broadcast: record
    valid: boolean;
    cell: Addr;
    next: Addr;
  end;

  Announce: record
    valid: boolean;
    addr: Addr;
  end;

  Chain: record
    valid: boolean;        -- EMPTY until the first TLP is announced
    await: boolean;        -- AWAIT: ptr is the held cell whose next is watched for
    held: boolean;         -- ptr lies inside the head TLP
    ptr: Addr;
    blind: 0..2;           -- broken copy 4 only
  end;

  Head: record
    valid: boolean;
    id: Id;
    cells: Length;
    stamp: Small;
  end;

  Continuation: record
    active: boolean;
    await: boolean;
    ptr: Addr;
    class: Class;
    id: Id;
    index: Index;
    left: 0..MAX_CELLS;
    blind: 0..2;
  end;

  Flight: record           -- a granted read, data arrives next cycle
    valid: boolean;
    addr: Addr;
    kind: Kind;
    class: Class;
    keep: boolean;
  end;

  Staged: record
    tag: Tag;
    last: boolean;
  end;

  Egress: record
    chain: array [Class] of Chain;
    waiting: array [Class] of 0..IDS;
    head: array [Class] of Head;
    cont: Continuation;
    flight: Flight;
    staging: array [0..STAGING-1] of Staged;
    staged: 0..STAGING;
    credit: array [Class] of 0..1;
    posted_announced: Small;
    posted_pending: 0..IDS;
    last_pick: Class;
    last_refill: Class;
  end;

  Request: record
    valid: boolean;
    addr: Addr;
    kind: Kind;
    class: Class;
    keep: boolean;
  end;

-- STATE

var
  free: array [Addr] of boolean;
  content: array [Addr] of Tag;
  next_field: array [Addr] of Addr;    -- link memory, undefined until the next is written
  stamp_field: array [Addr] of Small;
  next_map: array [Addr] of boolean;
  queue: array [Port] of array [Class] of Queue;
  posted_written: array [Port] of Small;
  tlp_new: array [Port] of array [Class] of Announce;
  lw: array [Pair] of Broadcast;        -- registered in the buffer manager
  lw_seen: array [Pair] of Broadcast;   -- registered again in the egress
  priority: array [Pair] of Priority;
  read_pointer: array [Pair] of Port;

  ingress: array [Port] of Ingress;
  egress: array [Port] of Egress;

  -- checks
  route_egress: array [Id] of Port;
  route_class: array [Id] of Class;
  route_cells: array [Id] of Length;
  picked: array [Id] of boolean;
  delivered: array [Id] of boolean;
  queue_order: array [Port] of array [Class] of array [0..IDS-1] of Id;
  queue_count: array [Port] of array [Class] of 0..IDS;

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

function half_of(a: Addr): 0..1;
begin
  return bank_of(a) % 2;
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

function distance(i: Port; rotation: Port): Port;
begin
  return (i - rotation + 2) % 2;
end;

-- Posted TLPs of 1 or 2 cells to egress 0 or 1, and one-cell non-posted TLPs to egress 0.
function start_egress(option: Option): Port;
begin
  if option <= 4 then return 0; end;
  return 1;
end;

function start_class(option: Option): Class;
begin
  if option = 4 then return NONPOSTED; end;
  return POSTED;
end;

function start_cells(option: Option): Length;
begin
  if option = 3 | option = 6 then return 2; end;
  return 1;
end;

function heard(a: Addr): boolean;
begin
  for p: Pair do
    if lw_seen[p].valid then
      if lw_seen[p].cell = a then return true; end;
    end;
  end;
  return false;
end;

function heard_next(a: Addr): Addr;
begin
  for p: Pair do
    if lw_seen[p].valid then
      if lw_seen[p].cell = a then return lw_seen[p].next; end;
    end;
  end;
  error "nothing heard";
end;

-- Ghost: the cell is named by no late next, queue tail or broadcast.
function unreferenced(a: Addr): boolean;
begin
  for i: Port do
    for s: Slot do
      if ingress[i].pending[s].valid then
        if ingress[i].pending[s].cell = a | ingress[i].pending[s].next = a then return false; end;
      end;
    end;
    if ingress[i].successor_valid then
      if ingress[i].successor = a then return false; end;
    end;
  end;
  for e: Port do
    for c: Class do
      if queue[e][c].seen & !queue[e][c].open then
        if queue[e][c].tail = a then return false; end;
      end;
    end;
  end;
  for p: Pair do
    if lw[p].valid then
      if lw[p].cell = a | lw[p].next = a then return false; end;
    end;
  end;
  return true;
end;

procedure free_cell(a: Addr);
begin
  assert !free[a] "cell freed twice";
  free[a] := true;
  undefine content[a];
  undefine next_field[a];
  undefine stamp_field[a];
  next_map[a] := false;
end;

-- Ghost order rule: every posted TLP from the same ingress that arrived earlier has been picked.
function older_posted_picked(id: Id): boolean;
var base: Id;
begin
  base := (id / TLPS) * TLPS;
  for k: 0..TLPS-1 do
    if base + k < id then
      if route_class[base + k] = POSTED & route_egress[base + k] = route_egress[id] & !picked[base + k] then
        return false;
      end;
    end;
  end;
  return true;
end;

function older_same_class_delivered(id: Id): boolean;
var base: Id;
begin
  base := (id / TLPS) * TLPS;
  for k: 0..TLPS-1 do
    if base + k < id then
      if route_class[base + k] = route_class[id] & route_egress[base + k] = route_egress[id] & !delivered[base + k] then
        return false;
      end;
    end;
  end;
  return true;
end;

-- Stamp test: fewer posted TLPs are pending than were announced after the head's stamp.
function order_allows(e: Port; c: Class): boolean;
begin
  return c = POSTED
    | (egress[e].posted_announced - egress[e].head[c].stamp + 8) % 8 >= egress[e].posted_pending;
end;

function may_pick(e: Port; c: Class): boolean;
begin
  if !class_exists(e, c) then return false; end;
  return egress[e].head[c].valid & egress[e].credit[c] = 1 & order_allows(e, c)
    & !egress[e].cont.active;
end;

-- The partner of egress 0 returns a non-posted credit only once every posted TLP for it has
-- gone out, which PCIe allows. Egress 1 has credits to spare.
function partner_wants_posted(): boolean;
begin
  for id: Id do
    if !isundefined(route_egress[id]) then
      if route_egress[id] = 0 & route_class[id] = POSTED & !delivered[id] then
        return true;
      end;
    end;
  end;
  return false;
end;

function all_delivered(): boolean;
begin
  for id: Id do
    if !isundefined(route_egress[id]) then
      if !delivered[id] then return false; end;
    end;
  end;
  return true;
end;

function aged(i: Port; s: Slot): boolean;
begin
  return ingress[i].pending[s].valid & ingress[i].pending[s].age = AGE_LIMIT;
end;

-- Broken copy 4 ignores the broadcasts of link writes made up to the rd_valid cycle.
function blind_start(known: boolean): 0..2;
begin
  if FAULT = 4 & !known then return 2; end;
  return 0;
end;

-- STARTSTATE

procedure reset();
begin
  for a: Addr do
    free[a] := true;
    next_map[a] := false;
  end;
  undefine content;
  undefine next_field;
  undefine stamp_field;
  for p: Pair do
    read_pointer[p] := 0;
    lw[p].valid := false;
    undefine lw[p].cell;
    undefine lw[p].next;
    lw_seen[p] := lw[p];
    undefine priority[p];
    priority[p].valid := false;
  end;

  for e: Port do
    for c: Class do
      undefine queue[e][c];
      queue[e][c].seen := false;
      queue[e][c].open := false;
      tlp_new[e][c].valid := false;
      undefine tlp_new[e][c].addr;
      queue_count[e][c] := 0;
    end;
    posted_written[e] := 0;
  end;
  undefine queue_order;

  for i: Port do
    undefine ingress[i];
    ingress[i].started := 0;
    ingress[i].receiving := false;
    ingress[i].paced := false;
    ingress[i].count := 0;
    ingress[i].successor_valid := false;
    ingress[i].older := 0;
    for s: Slot do
      ingress[i].pending[s].valid := false;
    end;
  end;

  for e: Port do
    undefine egress[e];
    for c: Class do
      egress[e].chain[c].valid := false;
      egress[e].chain[c].await := false;
      egress[e].chain[c].held := false;
      egress[e].chain[c].blind := 0;
      egress[e].waiting[c] := 0;
      egress[e].head[c].valid := false;
      egress[e].credit[c] := 1;
    end;
    egress[e].cont.active := false;
    egress[e].cont.await := false;
    egress[e].cont.blind := 0;
    egress[e].flight.valid := false;
    egress[e].staged := 0;
    egress[e].posted_announced := 0;
    egress[e].posted_pending := 0;
    egress[e].last_pick := NONPOSTED;
    egress[e].last_refill := NONPOSTED;
  end;

  undefine route_egress;
  undefine route_class;
  undefine route_cells;
  for id: Id do
    picked[id] := false;
    delivered[id] := false;
  end;
end;

startstate
begin
  reset();
end;

-- ONE CLOCK CYCLE

-- The rotation that orders the ingresses is a free choice in every cycle. A counter stepping
-- each cycle would keep a stuck model from ever repeating a state.

ruleset arrive0: Option; arrive1: Option; posted_credit: boolean; np_credit: boolean; rotation: Port do
  rule "cycle"
    (arrive0 = 0 | (arrive0 = 1 & ingress[0].receiving & !ingress[0].paced & ingress[0].count < FIFO_DEPTH)
     | (arrive0 >= 2 & !ingress[0].receiving & !ingress[0].paced & ingress[0].started < TLPS & ingress[0].count < FIFO_DEPTH))
    & (arrive1 = 0 | (arrive1 = 1 & ingress[1].receiving & !ingress[1].paced & ingress[1].count < FIFO_DEPTH)
     | (arrive1 >= 2 & !ingress[1].receiving & !ingress[1].paced & ingress[1].started < 1 & ingress[1].count < FIFO_DEPTH))
    & (!posted_credit | egress[0].credit[POSTED] = 0)
    & (!np_credit | (egress[0].credit[NONPOSTED] = 0 & !partner_wants_posted()))
  ==>
  var
    before: array [Port] of Egress;
    slots_before: array [Port] of array [Slot] of LateNext;
    announced: array [Port] of array [Class] of Announce;
    stamp_base: array [Port] of Small;
    eligible: array [Class] of boolean;
    has_pick: array [Port] of boolean;
    pick: array [Port] of Class;
    arrived_head: array [Port] of array [Class] of boolean;
    request: array [0..1] of array [Port] of Request;
    won: array [Port] of boolean;
    pair_read: array [Pair] of boolean;
    read_row: array [Pair] of Row;
    read_half: array [Pair] of 0..1;
    flight: array [Port] of Flight;
    winner: Port;
    found: boolean;
    live: array [Pair] of boolean;
    scheduled: array [Port] of array [Slot] of boolean;
    going: array [Port] of array [Slot] of boolean;
    link_busy: array [Pair] of boolean;
    pair_written: array [Pair] of boolean;
    lw_next: array [Pair] of Broadcast;
    candidate: array [Pair] of Priority;
    rank: 0..3;
    best: 0..3;
    port_ok: array [Port] of boolean;
    stall: array [Port] of boolean;
    loaded: array [Port] of array [Slot] of boolean;
    want: boolean;
    link: boolean;
    h: FifoCell;
    s: Staged;
    a: Addr;
    pred: Addr;
    has_pred: boolean;
    known: boolean;
    follow: Addr;
    c: Class;
    i: Port;
    e: Port;
    b: Bank;
    bank: Bank;
    pair: Pair;
    fit: boolean;
    best_rows: Small;
    option: Option;
    id: Id;
    k0: Slot;
    heads_before: array [Port] of Ingress;
    wrote: array [Port] of boolean;
  begin
    before := egress;
    slots_before[0] := ingress[0].pending;
    slots_before[1] := ingress[1].pending;
    announced := tlp_new;
    for x: Port do
      for k: Class do
        tlp_new[x][k].valid := false;
        undefine tlp_new[x][k].addr;
      end;
    end;
    stamp_base := posted_written;
    for p: Pair do
      pair_read[p] := false;
      pair_written[p] := false;
      link_busy[p] := false;
      lw_next[p].valid := false;
      undefine lw_next[p].cell;
      undefine lw_next[p].next;
    end;

    -- EGRESS
    for x: Port do
      -- tx, one cell a cycle
      if before[x].staged > 0 then
        s := egress[x].staging[0];
        for k: 0..STAGING-2 do
          egress[x].staging[k] := egress[x].staging[k + 1];
        end;
        undefine egress[x].staging[STAGING-1];
        egress[x].staged := egress[x].staged - 1;
        assert picked[s.tag.id] "TLP sent before it was picked";
        if s.last then
          assert older_same_class_delivered(s.tag.id) "class order broken";
          delivered[s.tag.id] := true;
        end;
      end;

      -- broadcast watch
      for k: Class do
        if egress[x].chain[k].valid & egress[x].chain[k].await then
          if egress[x].chain[k].blind > 0 then
            egress[x].chain[k].blind := egress[x].chain[k].blind - 1;
          elsif heard(egress[x].chain[k].ptr) then
            a := egress[x].chain[k].ptr;
            egress[x].chain[k].ptr := heard_next(a);
            egress[x].chain[k].await := false;
            free_cell(a);
          end;
        end;
      end;
      if egress[x].cont.active & egress[x].cont.await then
        if egress[x].cont.blind > 0 then
          egress[x].cont.blind := egress[x].cont.blind - 1;
        elsif heard(egress[x].cont.ptr) then
          a := egress[x].cont.ptr;
          egress[x].cont.ptr := heard_next(a);
          egress[x].cont.await := false;
          free_cell(a);
        end;
      end;

      -- pick
      has_pick[x] := false;
      for k: Class do
        eligible[k] := may_pick(x, k) & before[x].staged < STAGING;
      end;
      if eligible[0] & eligible[1] then
        has_pick[x] := true;
        pick[x] := 1 - egress[x].last_pick;
      elsif eligible[0] | eligible[1] then
        has_pick[x] := true;
        if eligible[0] then pick[x] := 0; else pick[x] := 1; end;
      end;
      if has_pick[x] then
        c := pick[x];
        id := egress[x].head[c].id;
        assert c = POSTED | older_posted_picked(id) "request passed an older posted TLP";
        picked[id] := true;
        egress[x].last_pick := c;
        if x = 0 then
          egress[x].credit[c] := 0;
        end;
        if c = POSTED then
          egress[x].posted_pending := egress[x].posted_pending - 1;
        end;
        s.tag.id := id;
        s.tag.index := 0;
        s.last := egress[x].head[c].cells = 1;
        egress[x].staging[egress[x].staged] := s;
        egress[x].staged := egress[x].staged + 1;
        if !s.last then
          egress[x].cont.active := true;
          egress[x].cont.ptr := egress[x].chain[c].ptr;
          egress[x].cont.await := egress[x].chain[c].await;
          egress[x].cont.blind := egress[x].chain[c].blind;
          egress[x].cont.class := c;
          egress[x].cont.id := id;
          egress[x].cont.index := 1;
          egress[x].cont.left := egress[x].head[c].cells - 1;
          egress[x].chain[c].await := false;
          egress[x].chain[c].blind := 0;
        end;
        undefine egress[x].head[c];
        egress[x].head[c].valid := false;
      end;

      -- read data of last cycle's grant
      for k: Class do
        arrived_head[x][k] := false;
      end;
      if before[x].flight.valid then
        a := before[x].flight.addr;
        c := before[x].flight.class;
        known := next_map[a];
        assert !free[a] "read of a free cell";
        if known then
          assert !isundefined(next_field[a]) "next_valid set without a next";
          follow := next_field[a];
        else
          assert isundefined(next_field[a]) "next written while its cell was read";
          follow := a;
        end;
        if before[x].flight.kind = HEAD then
          arrived_head[x][c] := true;
          id := content[a].id;
          assert queue_count[x][c] > 0 & id = queue_order[x][c][0] & content[a].index = 0 "head refill read the wrong cell";
          for k: 0..IDS-2 do
            if isundefined(queue_order[x][c][k + 1]) then
              undefine queue_order[x][c][k];
            else
              queue_order[x][c][k] := queue_order[x][c][k + 1];
            end;
          end;
          undefine queue_order[x][c][IDS-1];
          queue_count[x][c] := queue_count[x][c] - 1;
          egress[x].head[c].valid := true;
          egress[x].head[c].id := id;
          egress[x].head[c].cells := route_cells[id];
          if !isundefined(stamp_field[a]) then
            egress[x].head[c].stamp := stamp_field[a];
          end;
          egress[x].waiting[c] := egress[x].waiting[c] - 1;
          egress[x].chain[c].ptr := follow;
          egress[x].chain[c].await := !known;
          egress[x].chain[c].blind := blind_start(known);
          egress[x].chain[c].held := route_cells[id] > 1;
          if known | FAULT = 1 then
            free_cell(a);
          end;
        elsif before[x].flight.keep | FAULT = 3 then
          -- continuation, or an early read whose head was picked at the grant
          assert picked[content[a].id] "staging took a cell of a TLP not picked";
          assert egress[x].cont.active & content[a].id = egress[x].cont.id
                 & content[a].index = egress[x].cont.index "chain broken";
          s.tag := content[a];
          s.last := egress[x].cont.left = 1;
          egress[x].staging[egress[x].staged] := s;
          egress[x].staged := egress[x].staged + 1;
          if known | FAULT = 1 then
            free_cell(a);
          end;
          if s.last then
            c := egress[x].cont.class;
            egress[x].chain[c].ptr := follow;
            egress[x].chain[c].await := !known;
            egress[x].chain[c].blind := blind_start(known);
            egress[x].chain[c].held := false;
            undefine egress[x].cont;
            egress[x].cont.active := false;
            egress[x].cont.await := false;
            egress[x].cont.blind := 0;
          else
            egress[x].cont.ptr := follow;
            egress[x].cont.await := !known;
            egress[x].cont.blind := blind_start(known);
            egress[x].cont.index := egress[x].cont.index + 1;
            egress[x].cont.left := egress[x].cont.left - 1;
          end;
        end;
      end;

      -- read requests, candidate 0 continues the committed TLP, candidate 1 refills a head
      for n: 0..1 do
        request[n][x].valid := false;
        undefine request[n][x].addr;
        undefine request[n][x].kind;
        undefine request[n][x].class;
        undefine request[n][x].keep;
      end;
      if before[x].cont.active then
        if egress[x].cont.active & !egress[x].cont.await & !before[x].cont.await
           & before[x].staged + (before[x].flight.valid & before[x].flight.kind != HEAD ? 1 : 0) <= STAGING - 1 then
          request[0][x].valid := true;
          request[0][x].addr := egress[x].cont.ptr;
          request[0][x].kind := CONTINUATION;
          request[0][x].class := egress[x].cont.class;
          request[0][x].keep := true;
        end;
      elsif before[x].staged <= STAGING - 1 then
        for n: 0..1 do
          c := (before[x].last_pick + 1 + n) % 2;
          if !request[0][x].valid & class_exists(x, c) then
            if before[x].head[c].valid & before[x].chain[c].held & !before[x].chain[c].await then
              request[0][x].valid := true;
              request[0][x].addr := before[x].chain[c].ptr;
              request[0][x].kind := EARLY;
              request[0][x].class := c;
              request[0][x].keep := false;
              if has_pick[x] then
                request[0][x].keep := pick[x] = c;
              end;
            end;
          end;
        end;
      end;
      for n: 0..1 do
        c := (before[x].last_refill + 1 + n) % 2;
        if !request[1][x].valid & class_exists(x, c) then
          if before[x].chain[c].valid & !before[x].chain[c].await & !before[x].chain[c].held
             & before[x].waiting[c] > 0 & !arrived_head[x][c] & !egress[x].head[c].valid then
            request[1][x].valid := true;
            request[1][x].addr := before[x].chain[c].ptr;
            request[1][x].kind := HEAD;
            request[1][x].class := c;
            request[1][x].keep := true;
          end;
        end;
      end;
    end;

    -- READ ARBITRATION
    -- A read of the row that an aged late next holds still ranks but is not granted.
    for p: Pair do
      live[p] := false;
      if priority[p].valid then
        live[p] := aged(priority[p].port, priority[p].slot);
      end;
    end;
    for x: Port do
      won[x] := false;
      flight[x].valid := false;
      undefine flight[x].addr;
      undefine flight[x].kind;
      undefine flight[x].class;
      undefine flight[x].keep;
    end;
    for n: 0..1 do
      for p: Pair do
        if !pair_read[p] then
          found := false;
          undefine winner;
          for k: 0..1 do
            e := (read_pointer[p] + k) % 2;
            if !found & !won[e] & request[n][e].valid then
              if pair_of(request[n][e].addr) = p then
                found := true;
                winner := e;
              end;
            end;
          end;
          if found then
            a := request[n][winner].addr;
            if !(live[p] & row_of(a) = priority[p].row) then
              pair_read[p] := true;
              read_row[p] := row_of(a);
              read_half[p] := half_of(a);
              read_pointer[p] := 1 - winner;
              won[winner] := true;
              flight[winner].valid := true;
              flight[winner].addr := a;
              flight[winner].kind := request[n][winner].kind;
              flight[winner].class := request[n][winner].class;
              flight[winner].keep := request[n][winner].keep;
              if n = 1 then
                egress[winner].last_refill := request[n][winner].class;
              end;
            end;
          end;
        end;
      end;
    end;
    for x: Port do
      egress[x].flight := flight[x];
    end;

    -- LATE NEXT SCHEDULE
    -- One slot per pair from registers, an aged slot that holds its row first. A slot whose row
    -- the pair reads now stays for a later cycle.
    for i0: Port do
      for s0: Slot do
        scheduled[i0][s0] := false;
        going[i0][s0] := false;
        loaded[i0][s0] := false;
        if slots_before[i0][s0].valid then
          pair := pair_of(slots_before[i0][s0].cell);
          if live[pair] then
            scheduled[i0][s0] := priority[pair].port = i0 & priority[pair].slot = s0;
          else
            scheduled[i0][s0] := true;
            for i1: Port do
              for s1: Slot do
                if slots_before[i1][s1].valid & (i1 != i0 | s1 != s0) then
                  if pair_of(slots_before[i1][s1].cell) = pair
                     & 2 * distance(i1, rotation) + s1 < 2 * distance(i0, rotation) + s0 then
                    scheduled[i0][s0] := false;
                  end;
                end;
              end;
            end;
          end;
        end;
      end;
    end;
    for i0: Port do
      for s0: Slot do
        if scheduled[i0][s0] then
          a := slots_before[i0][s0].cell;
          pair := pair_of(a);
          link_busy[pair] := true;
          going[i0][s0] := !(pair_read[pair] & read_row[pair] = row_of(a)) | FAULT = 2;
        end;
      end;
    end;
    for i0: Port do
      for s0: Slot do
        if going[i0][s0] then
          a := slots_before[i0][s0].cell;
          pair := pair_of(a);
          assert !(pair_read[pair] & read_row[pair] = row_of(a)) "read and write of one link row";
          assert !free[a] & content[a].id = slots_before[i0][s0].tag.id
                 & content[a].index = slots_before[i0][s0].tag.index "late next into a freed cell";
          assert isundefined(next_field[a]) "next written twice";
          next_field[a] := slots_before[i0][s0].next;
          lw_next[pair].valid := true;
          lw_next[pair].cell := a;
          lw_next[pair].next := slots_before[i0][s0].next;
          undefine ingress[i0].pending[s0];
          ingress[i0].pending[s0].valid := false;
        end;
      end;
    end;
    for i0: Port do
      port_ok[i0] := !(slots_before[i0][0].valid & slots_before[i0][1].valid) | going[i0][0] | going[i0][1];
      stall[i0] := slots_before[i0][0].valid & slots_before[i0][1].valid & !scheduled[i0][0] & !scheduled[i0][1];
    end;

    -- CELL WRITES
    -- Cells that write a link entry go first, then the rest, each in rotating order.
    heads_before := ingress;
    wrote[0] := false;
    wrote[1] := false;
    for pass: 0..1 do
      for n: 0..1 do
        i := (rotation + n) % 2;
        if ingress[i].count > 0 & !wrote[i] then
          h := ingress[i].fifo[0];
          link := h.first | (h.last & ingress[i].successor_valid);
          want := (link & pass = 0) | (!link & pass = 1);
          want := want & !stall[i];
          if h.first then
            -- one first cell per queue, and none while the open tail's last cell is at its head
            if heads_before[1 - i].count > 0 & n = 1 then
              if heads_before[1 - i].fifo[0].first & heads_before[1 - i].fifo[0].egress = h.egress
                 & heads_before[1 - i].fifo[0].class = h.class & !stall[1 - i] then
                want := false;
              end;
            end;
            if queue[h.egress][h.class].open then
              e := queue[h.egress][h.class].owner;
              if heads_before[e].count > 0 then
                if heads_before[e].fifo[0].last & !heads_before[e].fifo[0].first then
                  want := false;
                end;
              end;
            end;
          end;

          -- placement in a bank that no read uses this cycle
          found := false;
          undefine bank;
          best_rows := 0;
          if want then
            for p: Pair do
              fit := !pair_written[p] & !(link & link_busy[p]);
              if fit then
                if pair_read[p] then
                  b := 2 * p + 1 - read_half[p];
                else
                  b := 2 * p;
                  if free_rows(2 * p + 1) > free_rows(2 * p) then b := 2 * p + 1; end;
                end;
                if free_rows(b) = 0 then
                  fit := false;
                elsif link & pair_read[p] then
                  fit := row_of(lowest_free(b)) != read_row[p];
                end;
              end;
              if fit & free_rows(b) > best_rows then
                found := true;
                bank := b;
                best_rows := free_rows(b);
              end;
            end;
          end;

          if found then
            pair_written[bank / 2] := true;
          end;
          if found & port_ok[i] then
            wrote[i] := true;
            a := lowest_free(bank);
            pair := pair_of(a);
            assert free[a] & unreferenced(a) "cell allocated twice";
            assert isundefined(next_field[a]) & !next_map[a] "fresh cell has a next";
            free[a] := false;
            content[a] := h.tag;
            if link then
              assert !(pair_read[pair] & read_row[pair] = row_of(a)) "read and write of one link row";
            end;

            has_pred := false;
            undefine pred;
            if h.first then
              if queue[h.egress][h.class].seen & !queue[h.egress][h.class].open then
                has_pred := true;
                pred := queue[h.egress][h.class].tail;
              elsif queue[h.egress][h.class].open then
                e := queue[h.egress][h.class].owner;
                assert !ingress[e].successor_valid "open TLP named twice";
                ingress[e].successor_valid := true;
                ingress[e].successor := a;
              end;
              queue[h.egress][h.class].seen := true;
              queue[h.egress][h.class].open := !h.last;
              if h.last then
                queue[h.egress][h.class].tail := a;
                undefine queue[h.egress][h.class].owner;
              else
                undefine queue[h.egress][h.class].tail;
                queue[h.egress][h.class].owner := i;
              end;
              tlp_new[h.egress][h.class].valid := true;
              tlp_new[h.egress][h.class].addr := a;
              queue_order[h.egress][h.class][queue_count[h.egress][h.class]] := h.tag.id;
              queue_count[h.egress][h.class] := queue_count[h.egress][h.class] + 1;
              if h.class = POSTED then
                posted_written[h.egress] := (posted_written[h.egress] + 1) % 8;
                undefine stamp_field[a];
              else
                stamp_field[a] := stamp_base[h.egress];
              end;
            else
              has_pred := true;
              pred := ingress[i].previous;
              if h.last & ingress[i].successor_valid then
                next_field[a] := ingress[i].successor;
                lw_next[pair].valid := true;
                lw_next[pair].cell := a;
                lw_next[pair].next := ingress[i].successor;
                ingress[i].successor_valid := false;
                undefine ingress[i].successor;
              end;
              if h.last & queue[h.egress][h.class].open then
                if queue[h.egress][h.class].owner = i then
                  queue[h.egress][h.class].open := false;
                  queue[h.egress][h.class].tail := a;
                  undefine queue[h.egress][h.class].owner;
                end;
              end;
            end;
            if h.last then
              undefine ingress[i].previous;
            else
              ingress[i].previous := a;
            end;

            if has_pred then
              assert !free[pred] "late next names a free cell";
              if !ingress[i].pending[0].valid then
                k0 := 0;
              else
                k0 := 1;
              end;
              assert !ingress[i].pending[k0].valid "no late next slot";
              ingress[i].pending[k0].valid := true;
              ingress[i].pending[k0].cell := pred;
              ingress[i].pending[k0].next := a;
              ingress[i].pending[k0].age := 0;
              ingress[i].pending[k0].tag := content[pred];
              loaded[i][k0] := true;
              if ingress[i].pending[1 - k0].valid then
                ingress[i].older := 1 - k0;
              else
                ingress[i].older := k0;
              end;
            end;

            for k: 0..FIFO_DEPTH-2 do
              ingress[i].fifo[k] := ingress[i].fifo[k + 1];
            end;
            undefine ingress[i].fifo[FIFO_DEPTH-1];
            ingress[i].count := ingress[i].count - 1;
          end;
        end;
      end;
    end;

    -- AGED LATE NEXTS
    for p: Pair do
      candidate[p].valid := false;
      undefine candidate[p].port;
      undefine candidate[p].slot;
      undefine candidate[p].row;
      best := 3;
      for i0: Port do
        for s0: Slot do
          if slots_before[i0][s0].valid & slots_before[i0][s0].age = AGE_LIMIT
             & !(live[p] & priority[p].port = i0 & priority[p].slot = s0) then
            if pair_of(slots_before[i0][s0].cell) = p then
              rank := 2 * distance(i0, rotation) + (s0 != ingress[i0].older ? 1 : 0);
              if !candidate[p].valid | rank < best then
                candidate[p].valid := true;
                candidate[p].port := i0;
                candidate[p].slot := s0;
                candidate[p].row := row_of(slots_before[i0][s0].cell);
                best := rank;
              end;
            end;
          end;
        end;
      end;
    end;
    priority := candidate;
    for i0: Port do
      for s0: Slot do
        if ingress[i0].pending[s0].valid & !loaded[i0][s0] & ingress[i0].pending[s0].age < AGE_LIMIT then
          ingress[i0].pending[s0].age := ingress[i0].pending[s0].age + 1;
        end;
      end;
    end;

    -- TLP_NEW AND BROADCAST REGISTERS
    for x: Port do
      for k: Class do
        if announced[x][k].valid then
          egress[x].waiting[k] := egress[x].waiting[k] + 1;
          if k = POSTED then
            egress[x].posted_announced := (egress[x].posted_announced + 1) % 8;
            egress[x].posted_pending := egress[x].posted_pending + 1;
          end;
          if !egress[x].chain[k].valid then
            egress[x].chain[k].valid := true;
            egress[x].chain[k].ptr := announced[x][k].addr;
          end;
        end;
      end;
    end;
    for p: Pair do
      if lw[p].valid then
        if !free[lw[p].cell] then
          next_map[lw[p].cell] := true;
        end;
      end;
    end;
    lw_seen := lw;
    lw := lw_next;

    -- ARRIVALS
    for i1: Port do
      if i1 = 0 then option := arrive0; else option := arrive1; end;
      if option >= 2 then
        ingress[i1].receiving := true;
        ingress[i1].id := i1 * TLPS + ingress[i1].started;
        ingress[i1].started := ingress[i1].started + 1;
        ingress[i1].egress := start_egress(option);
        ingress[i1].class := start_class(option);
        ingress[i1].cells := start_cells(option);
        ingress[i1].received := 0;
        route_egress[ingress[i1].id] := ingress[i1].egress;
        route_class[ingress[i1].id] := ingress[i1].class;
        route_cells[ingress[i1].id] := ingress[i1].cells;
      end;
      ingress[i1].paced := option >= 1;
      if option >= 1 then
        h.tag.id := ingress[i1].id;
        h.tag.index := ingress[i1].received;
        h.first := ingress[i1].received = 0;
        h.last := ingress[i1].received + 1 = ingress[i1].cells;
        h.egress := ingress[i1].egress;
        h.class := ingress[i1].class;
        ingress[i1].fifo[ingress[i1].count] := h;
        ingress[i1].count := ingress[i1].count + 1;
        ingress[i1].received := ingress[i1].received + 1;
        if h.last then
          ingress[i1].receiving := false;
          undefine ingress[i1].id;
          undefine ingress[i1].egress;
          undefine ingress[i1].class;
          undefine ingress[i1].cells;
          undefine ingress[i1].received;
        end;
      end;
    end;

    -- CREDITS FROM THE PARTNER OF EGRESS 0
    if posted_credit then
      egress[0].credit[POSTED] := 1;
    end;
    if np_credit then
      egress[0].credit[NONPOSTED] := 1;
    end;
  end;
end;

-- DEADLOCK FREEDOM

-- Once every TLP is out the model starts over, so a state in which no cycle changes anything
-- is a deadlock that the checker reports. Only the queues' last cells may still be allocated.
rule "every TLP delivered"
  ingress[0].started = TLPS & ingress[1].started = 1 & all_delivered()
  & forall i: Port do ingress[i].count = 0 & !ingress[i].receiving end
==>
begin
  for a: Addr do
    if !free[a] then
      assert exists x: Port do exists c: Class do
        queue[x][c].seen & !queue[x][c].open & queue[x][c].tail = a end end "cell leaked";
    end;
  end;
  reset();
end;
