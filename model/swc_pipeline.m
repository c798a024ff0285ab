-- CONSTANTS

const
  FAULT: 0;                -- 0 none, else the number of a deliberately broken rule
  BANKS: 4;
  ROWS: 4;
  CELLS: 16;
  PAIRS: 2;
  FIFO_DEPTH: 3;           -- ingress cell FIFO
  STAGING: 3;
  TLPS: 2;                 -- TLPs sent by ingress 0, ingress 1 sends one
  MAX_CELLS: 3;
  POSTED: 0;
  NONPOSTED: 1;
  IDS: 4;

-- TYPES

type
  Addr: 0..CELLS-1;
  Bank: 0..BANKS-1;
  Pair: 0..PAIRS-1;
  Port: 0..1;
  Class: 0..1;
  Id: 0..IDS-1;            -- ingress * TLPS + number
  Index: 0..MAX_CELLS-1;
  Length: 1..MAX_CELLS;
  Small: 0..7;
  Option: 0..8;            -- 0 idle, 1 next cell, 2 to 8 start a TLP (route_of, length_of)

  Tag: record              -- what a cell holds, for the checks
    id: Id;
    index: Index;
  end;

  Link: record
    next: Addr;
    last: boolean;
    first: boolean;
    stamp: Small;          -- first cell: posted first cells written to the egress in earlier cycles
  end;

  BankSet: array [Bank] of boolean;

  Staged: record
    tag: Tag;
    last: boolean;
    held: boolean;         -- read ahead before a pick, which only a broken scheduler does
    class: Class;
  end;

  FifoCell: record
    tag: Tag;
    first: boolean;
    last: boolean;
    egress: Port;
    class: Class;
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
    next_addr: Addr;       -- allocated one cell ahead
    successor: Addr;       -- queue reserve taken at the first cell, named by the last cell
  end;

  Read: record             -- a granted read, data arrives next cycle
    addr: Addr;
    written: boolean;
    head: boolean;         -- candidate 1, for the head register of class
    class: Class;
  end;

  Head: record
    tag: Tag;
    link: Link;
  end;

  Sending: record          -- the committed TLP whose later cells are still to be read
    id: Id;
    class: Class;
    next_index: Index;
    addr: Addr;
    ahead: boolean;
  end;

  Egress: record
    pointer: array [Class] of Addr;
    waiting: array [Class] of Small;
    head: array [Class] of Head;
    read: Read;
    sending: Sending;
    staging: array [0..STAGING-1] of Staged;
    staged: 0..STAGING;
    beat: 0..1;            -- second beat of the staging front cell is on tx
    credit: array [Class] of 0..1;
    posted_picks: Small;   -- modulo 8, compared with the stamps
    last_pick: Class;
  end;

-- STATE

var
  free: array [Addr] of boolean;
  written: array [Addr] of boolean;
  memory: array [Addr] of Tag;
  link: array [Addr] of Link;
  claim_now: array [Pair] of Port;     -- write slot of this cycle, undefined when unclaimed
  claim_next: array [Pair] of Port;
  reserve: array [Port] of array [Class] of Addr;
  posted_written: array [Port] of Small;
  tlp_new: array [Port] of array [Class] of boolean;
  write_pointer: Port;
  read_pointer: array [Pair] of Port;

  ingress: array [Port] of Ingress;
  egress: array [Port] of Egress;

  -- checks
  route_egress: array [Id] of Port;
  route_class: array [Id] of Class;
  picked: array [Id] of boolean;
  delivered: array [Id] of boolean;
  queue_order: array [Port] of array [Class] of array [0..IDS-1] of Id;
  queue_count: array [Port] of array [Class] of 0..IDS;

-- HELPERS

function bank_of(a: Addr): Bank;
begin
  return a / ROWS;
end;

function row_of(a: Addr): 0..ROWS-1;
begin
  return a % ROWS;
end;

function pair_of(a: Addr): Pair;
begin
  return bank_of(a) / 2;
end;

function queue_exists(e: Port; c: Class): boolean;
begin
  return e = 0 | c = POSTED;
end;

-- Posted TLPs of 1 to 3 cells to egress 0 or 1, and one-cell non-posted TLPs to egress 0.
function route_of(option: Option): 0..2;
begin
  if option <= 4 then return 0; end;
  if option = 5 then return 1; end;
  return 2;
end;

function length_of(option: Option): Length;
begin
  if option <= 4 then return option - 1; end;
  if option = 5 then return 1; end;
  return option - 5;
end;

function free_in_bank(b: Bank): Small;
var n: Small;
begin
  n := 0;
  for r: 0..ROWS-1 do
    if free[b * ROWS + r] then n := n + 1; end;
  end;
  return n;
end;

-- Ghost: the address is named by no reserve, link chase or one-ahead allocation.
function unreferenced(a: Addr): boolean;
begin
  for e: Port do
    for c: Class do
      if queue_exists(e, c) & reserve[e][c] = a then return false; end;
    end;
  end;
  for i: Port do
    if !isundefined(ingress[i].next_addr) then
      if ingress[i].next_addr = a then return false; end;
    end;
    if !isundefined(ingress[i].successor) then
      if ingress[i].successor = a then return false; end;
    end;
  end;
  return true;
end;

-- Best bank with a free cell, not given to another allocation this cycle and, for a cell
-- that will be written two cycles on, in a pair whose slot is unclaimed.
procedure allocate(i: Port; claim: boolean; var taken: BankSet; var a: Addr);
var
  best: Bank;
  found: boolean;
  row_found: boolean;
begin
  found := false;
  undefine best;
  for b: Bank do
    if !taken[b] & free_in_bank(b) > 0 then
      if !claim | isundefined(claim_next[b / 2]) then
        if !found then
          best := b;
          found := true;
        elsif free_in_bank(b) > free_in_bank(best) then
          best := b;
        end;
      end;
    end;
  end;
  if !found then
    error "allocation found no bank";
  end;

  row_found := false;
  for r: 0..ROWS-1 do
    if !row_found & free[best * ROWS + r] then
      a := best * ROWS + r;
      row_found := true;
    end;
  end;
  assert unreferenced(a) "cell allocated twice";
  free[a] := false;
  written[a] := false;
  taken[best] := true;
  if claim then
    claim_next[best / 2] := i;
  end;
end;

procedure free_cell(a: Addr);
begin
  assert !free[a] "cell freed twice";
  free[a] := true;
  undefine memory[a];
  undefine link[a];
  written[a] := false;
end;

function stamp_passed(e: Port; stamp: Small): boolean;
begin
  return (egress[e].posted_picks - stamp + 8) % 8 < 4;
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

function order_allows(e: Port; c: Class): boolean;
begin
  return c = POSTED | stamp_passed(e, egress[e].head[c].link.stamp);
end;

function staging_room(e: Port): Small;
var n: Small;
begin
  n := egress[e].staged;
  if !isundefined(egress[e].read.addr) then
    if !egress[e].read.head then n := n + 1; end;
  end;
  return STAGING - n;
end;

function may_pick(e: Port; c: Class): boolean;
begin
  if !queue_exists(e, c) | isundefined(egress[e].head[c].tag.id) then
    return false;
  end;
  return isundefined(egress[e].sending.id) & staging_room(e) > 0
    & egress[e].credit[c] = 1 & order_allows(e, c);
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

function idle(): boolean;
begin
  for id: Id do
    if !isundefined(route_egress[id]) then
      if !delivered[id] then return false; end;
    end;
  end;
  return forall i: Port do !ingress[i].receiving end;
end;

-- Broken scheduler: follow the chain into the next TLP of the class before any pick.
procedure read_ahead(x: Port; c: Class; a: Addr);
begin
  egress[x].waiting[c] := egress[x].waiting[c] - 1;
  egress[x].sending.id := queue_order[x][c][0];
  egress[x].sending.class := c;
  egress[x].sending.next_index := 0;
  egress[x].sending.addr := a;
  egress[x].sending.ahead := true;
end;

-- STARTSTATE

procedure reset();
begin
  for a: Addr do
    free[a] := true;
    written[a] := false;
  end;
  undefine memory;
  undefine link;
  undefine claim_now;
  undefine claim_next;
  write_pointer := 0;
  for p: Pair do
    read_pointer[p] := 0;
  end;

  -- initial reserves in distinct banks
  reserve[0][POSTED] := 0 * ROWS;
  reserve[0][NONPOSTED] := 1 * ROWS;
  reserve[1][POSTED] := 2 * ROWS;
  undefine reserve[1][NONPOSTED];
  for e: Port do
    for c: Class do
      if queue_exists(e, c) then
        free[reserve[e][c]] := false;
      end;
      tlp_new[e][c] := false;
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
  end;

  for e: Port do
    undefine egress[e];
    for c: Class do
      if queue_exists(e, c) then
        egress[e].pointer[c] := reserve[e][c];
      end;
      egress[e].waiting[c] := 0;
      egress[e].credit[c] := 1;
    end;
    egress[e].staged := 0;
    egress[e].beat := 0;
    egress[e].posted_picks := 0;
    egress[e].last_pick := NONPOSTED;
  end;

  undefine route_egress;
  undefine route_class;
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

ruleset arrive0: Option; arrive1: Option; posted_credit: boolean; np_credit: boolean do
  rule "cycle"
    (arrive0 = 0 | (arrive0 = 1 & ingress[0].receiving & !ingress[0].paced & ingress[0].count < FIFO_DEPTH)
     | (arrive0 >= 2 & !ingress[0].receiving & !ingress[0].paced & ingress[0].started < TLPS & ingress[0].count < FIFO_DEPTH))
    & (arrive1 = 0 | (arrive1 = 1 & ingress[1].receiving & !ingress[1].paced & ingress[1].count < FIFO_DEPTH)
     | (arrive1 >= 2 & !ingress[1].receiving & !ingress[1].paced & ingress[1].started < 1 & ingress[1].count < FIFO_DEPTH))
    & (!posted_credit | egress[0].credit[POSTED] = 0)
    & (!np_credit | (egress[0].credit[NONPOSTED] = 0 & !partner_wants_posted()))
  ==>
  var
    pick: array [Port] of Class;
    has_pick: array [Port] of boolean;
    eligible: array [Class] of boolean;
    tag: Tag;
    l: Link;
    s: Staged;
    h: FifoCell;
    a: Addr;
    spare: Addr;
    c: Class;
    e: Port;
    wants: array [Port] of boolean;
    target: array [Port] of Addr;
    grant: array [Port] of boolean;
    first_queue_taken: array [Port] of array [Class] of boolean;
    stamp_base: array [Port] of Small;
    write_bank: array [Pair] of Bank;
    write_row: array [Pair] of 0..ROWS-1;
    pair_written: array [Pair] of boolean;
    bank_taken: BankSet;
    request: array [0..1] of array [Port] of boolean;
    address: array [0..1] of array [Port] of Addr;
    class1: array [Port] of Class;
    won: array [Port] of boolean;
    pair_read: array [Pair] of boolean;
    option: Option;
    route: 0..2;
  begin
    -- PICK
    -- Registered: head registers and credits as they stand at the start of the cycle.
    for x: Port do
      has_pick[x] := false;
      for k: Class do
        eligible[k] := may_pick(x, k);
      end;
      if eligible[0] & eligible[1] then
        has_pick[x] := true;
        pick[x] := 1 - egress[x].last_pick;
      elsif eligible[0] | eligible[1] then
        has_pick[x] := true;
        if eligible[0] then pick[x] := 0; else pick[x] := 1; end;
      end;

      -- credit start: on an idle egress a head that has its credit is picked in this cycle
      for k: Class do
        if queue_exists(x, k) & !isundefined(egress[x].head[k].tag.id) then
          if egress[x].credit[k] = 1 & order_allows(x, k) & egress[x].staged = 0
             & isundefined(egress[x].sending.id) & isundefined(egress[x].read.addr) then
            assert has_pick[x] "credit did not start a waiting TLP";
          end;
        end;
      end;

      if has_pick[x] then
        c := pick[x];
        assert c = POSTED | older_posted_picked(egress[x].head[c].tag.id) "request passed an older posted TLP";
        picked[egress[x].head[c].tag.id] := true;
        egress[x].last_pick := c;
        if x = 0 then
          egress[x].credit[c] := 0;
        end;
        if c = POSTED then
          egress[x].posted_picks := (egress[x].posted_picks + 1) % 8;
        end;
        s.tag := egress[x].head[c].tag;
        s.last := egress[x].head[c].link.last;
        s.held := false;
        s.class := c;
        egress[x].staging[egress[x].staged] := s;
        egress[x].staged := egress[x].staged + 1;
        if !s.last then
          egress[x].sending.id := s.tag.id;
          egress[x].sending.class := c;
          egress[x].sending.next_index := 1;
          egress[x].sending.addr := egress[x].pointer[c];
          egress[x].sending.ahead := false;
        elsif FAULT = 1 & egress[x].waiting[c] > 0 then
          read_ahead(x, c, egress[x].pointer[c]);
        end;
        undefine egress[x].head[c];
      end;
    end;

    -- READ DATA
    -- Data and link of last cycle's grant. The link's next address feeds this cycle's request.
    for x: Port do
      if !isundefined(egress[x].read.addr) then
        a := egress[x].read.addr;
        c := egress[x].read.class;
        if egress[x].read.written then
          tag := memory[a];
          l := link[a];
          if egress[x].read.head | (egress[x].sending.ahead & egress[x].sending.next_index = 0) then
            assert queue_count[x][c] > 0 & tag.id = queue_order[x][c][0] & tag.index = 0 & l.first "head refill read the wrong cell";
            for k: 0..IDS-2 do
              if isundefined(queue_order[x][c][k + 1]) then
                undefine queue_order[x][c][k];
              else
                queue_order[x][c][k] := queue_order[x][c][k + 1];
              end;
            end;
            undefine queue_order[x][c][IDS-1];
            queue_count[x][c] := queue_count[x][c] - 1;
          end;
          if egress[x].read.head then
            egress[x].head[c].tag := tag;
            egress[x].head[c].link := l;
            egress[x].pointer[c] := l.next;
          else
            assert tag.id = egress[x].sending.id & tag.index = egress[x].sending.next_index "chain broken";
            s.tag := tag;
            s.last := l.last;
            s.held := egress[x].sending.ahead;
            s.class := c;
            egress[x].staging[egress[x].staged] := s;
            egress[x].staged := egress[x].staged + 1;
            egress[x].pointer[c] := l.next;
            if l.last then
              undefine egress[x].sending;
              if FAULT = 1 & egress[x].waiting[c] > 0 & isundefined(egress[x].head[c].tag.id) then
                read_ahead(x, c, l.next);
              end;
            else
              egress[x].sending.next_index := egress[x].sending.next_index + 1;
              egress[x].sending.addr := l.next;
            end;
          end;
          free_cell(a);
        elsif FAULT = 3 then
          free_cell(a);
        end;
        undefine egress[x].read;
      end;
    end;

    -- FIRST CELLS WRITTEN LAST CYCLE
    for x: Port do
      for k: Class do
        if tlp_new[x][k] then
          egress[x].waiting[k] := egress[x].waiting[k] + 1;
          tlp_new[x][k] := false;
        end;
      end;
    end;

    -- WRITE ARBITRATION
    -- One write per pair with the slot's claimant first, and one first cell per queue.
    for b: Bank do bank_taken[b] := false; end;
    for p: Pair do pair_written[p] := false; end;
    for x: Port do
      for k: Class do first_queue_taken[x][k] := false; end;
      stamp_base[x] := posted_written[x];
    end;
    for i: Port do
      grant[i] := false;
      wants[i] := false;
      if ingress[i].count > 0 then
        h := ingress[i].fifo[0];
        if h.first then
          target[i] := reserve[h.egress][h.class];
        else
          target[i] := ingress[i].next_addr;
        end;
        wants[i] := true;
        if !isundefined(claim_now[pair_of(target[i])]) then
          if claim_now[pair_of(target[i])] = i then
            grant[i] := true;
            pair_written[pair_of(target[i])] := true;
          end;
        end;
      end;
    end;
    for n: 0..1 do
      e := (write_pointer + n) % 2;
      if wants[e] & !grant[e] then
        if isundefined(claim_now[pair_of(target[e])]) & !pair_written[pair_of(target[e])] then
          h := ingress[e].fifo[0];
          if !h.first | !first_queue_taken[h.egress][h.class] then
            grant[e] := true;
            pair_written[pair_of(target[e])] := true;
          end;
        end;
      end;
      if grant[e] then
        h := ingress[e].fifo[0];
        if h.first then
          first_queue_taken[h.egress][h.class] := true;
        end;
      end;
    end;
    for n: 0..1 do
      e := (write_pointer + n) % 2;
      if grant[e] & n = 0 then
        write_pointer := 1 - e;
      end;
    end;

    -- ONE-AHEAD ALLOCATION
    -- Next cells first, since they need a free slot; then the new queue reserves.
    for n: 0..1 do
      e := (write_pointer + n) % 2;
      if grant[e] then
        h := ingress[e].fifo[0];
        if !h.last then
          allocate(e, true, bank_taken, spare);
          l.next := spare;
          ingress[e].next_addr := spare;
        end;
      end;
    end;

    -- WRITES
    for n: 0..1 do
      e := (write_pointer + n) % 2;
      if grant[e] then
        h := ingress[e].fifo[0];
        a := target[e];
        assert !free[a] & !written[a] "write to a cell that is not allocated";
        write_bank[pair_of(a)] := bank_of(a);
        write_row[pair_of(a)] := row_of(a);

        if h.first then
          allocate(e, false, bank_taken, spare);
          reserve[h.egress][h.class] := spare;
          ingress[e].successor := spare;
          tlp_new[h.egress][h.class] := true;
          queue_order[h.egress][h.class][queue_count[h.egress][h.class]] := h.tag.id;
          queue_count[h.egress][h.class] := queue_count[h.egress][h.class] + 1;
          l.stamp := stamp_base[h.egress];
          if h.class = POSTED then
            posted_written[h.egress] := (posted_written[h.egress] + 1) % 8;
          end;
        else
          undefine l.stamp;
        end;
        l.first := h.first;
        l.last := h.last;
        if h.last then
          l.next := ingress[e].successor;
          undefine ingress[e].successor;
          undefine ingress[e].next_addr;
        else
          l.next := ingress[e].next_addr;
        end;
        memory[a] := h.tag;
        link[a] := l;
        written[a] := true;

        for k: 0..FIFO_DEPTH-2 do
          ingress[e].fifo[k] := ingress[e].fifo[k + 1];
        end;
        undefine ingress[e].fifo[FIFO_DEPTH-1];
        ingress[e].count := ingress[e].count - 1;
      end;
    end;

    -- READ REQUESTS
    -- Candidate 0 continues the committed TLP, candidate 1 refills a head register.
    for x: Port do
      request[0][x] := false;
      request[1][x] := false;
      won[x] := false;
      if isundefined(egress[x].read.addr) then
        if !isundefined(egress[x].sending.id) & staging_room(x) > 0 then
          request[0][x] := true;
          address[0][x] := egress[x].sending.addr;
        end;
        for k: Class do
          if !request[1][x] & queue_exists(x, k) & isundefined(egress[x].head[k].tag.id) & egress[x].waiting[k] > 0 then
            if isundefined(egress[x].sending.id) | egress[x].sending.class != k then
              request[1][x] := true;
              address[1][x] := egress[x].pointer[k];
              class1[x] := k;
            end;
          end;
        end;
      end;
    end;

    -- READ ARBITRATION
    -- Writes come first. A read waits when its bank is written this cycle, or when the write in
    -- its pair uses the same link-memory row.
    for p: Pair do pair_read[p] := false; end;
    for candidate: 0..1 do
      for p: Pair do
        for n: 0..1 do
          e := (read_pointer[p] + n) % 2;
          if !pair_read[p] & !won[e] & request[candidate][e] then
            a := address[candidate][e];
            if pair_of(a) = p then
              if !pair_written[p] | (bank_of(a) != write_bank[p] & (row_of(a) != write_row[p] | FAULT = 2)) then
                pair_read[p] := true;
                won[e] := true;
                read_pointer[p] := 1 - e;
                egress[e].read.addr := a;
                egress[e].read.written := written[a];
                egress[e].read.head := candidate = 1;
                if candidate = 1 then
                  egress[e].read.class := class1[e];
                  egress[e].waiting[class1[e]] := egress[e].waiting[class1[e]] - 1;
                else
                  egress[e].read.class := egress[e].sending.class;
                end;
              end;
            end;
          end;
        end;
      end;
    end;
    for x: Port do
      if won[x] then
        a := egress[x].read.addr;
        if pair_written[pair_of(a)] then
          assert bank_of(a) != write_bank[pair_of(a)] "read met a write in its bank";
          assert row_of(a) != write_row[pair_of(a)] "read and write of one link-memory row";
        end;
      end;
    end;

    -- TX
    -- Two beats a cell. A held cell waits for its class's credit, which is then its pick.
    for x: Port do
      if egress[x].staged > 0 then
        s := egress[x].staging[0];
        if s.held then
          if egress[x].credit[s.class] = 1 then
            assert s.class = POSTED | older_posted_picked(s.tag.id) "request passed an older posted TLP";
            picked[s.tag.id] := true;
            if x = 0 then
              egress[x].credit[s.class] := 0;
            end;
            if s.class = POSTED then
              egress[x].posted_picks := (egress[x].posted_picks + 1) % 8;
            end;
            for k: 0..STAGING-1 do
              if k < egress[x].staged then
                if egress[x].staging[k].tag.id = s.tag.id then
                  egress[x].staging[k].held := false;
                end;
              end;
            end;
            if !isundefined(egress[x].sending.id) then
              if egress[x].sending.id = s.tag.id then
                egress[x].sending.ahead := false;
              end;
            end;
          end;
        elsif egress[x].beat = 1 then
          for k: 0..STAGING-2 do
            egress[x].staging[k] := egress[x].staging[k + 1];
          end;
          undefine egress[x].staging[STAGING-1];
          egress[x].staged := egress[x].staged - 1;
          egress[x].beat := 0;
          assert picked[s.tag.id] "TLP sent before it was picked";
          if s.last then
            assert older_same_class_delivered(s.tag.id) "class order broken";
            delivered[s.tag.id] := true;
          end;
        else
          egress[x].beat := 1;
        end;
      end;
    end;

    -- ARRIVALS
    for i: Port do
      if i = 0 then option := arrive0; else option := arrive1; end;
      if option >= 2 then
        route := route_of(option);
        ingress[i].receiving := true;
        ingress[i].id := i * TLPS + ingress[i].started;
        ingress[i].started := ingress[i].started + 1;
        if route = 2 then ingress[i].egress := 1; else ingress[i].egress := 0; end;
        if route = 1 then ingress[i].class := NONPOSTED; else ingress[i].class := POSTED; end;
        ingress[i].cells := length_of(option);
        ingress[i].received := 0;
        route_egress[ingress[i].id] := ingress[i].egress;
        route_class[ingress[i].id] := ingress[i].class;
      end;
      ingress[i].paced := option >= 1;
      if option >= 1 then
        h.tag.id := ingress[i].id;
        h.tag.index := ingress[i].received;
        h.first := ingress[i].received = 0;
        h.last := ingress[i].received + 1 = ingress[i].cells;
        h.egress := ingress[i].egress;
        h.class := ingress[i].class;
        ingress[i].fifo[ingress[i].count] := h;
        ingress[i].count := ingress[i].count + 1;
        ingress[i].received := ingress[i].received + 1;
        if h.last then
          ingress[i].receiving := false;
          undefine ingress[i].id;
          undefine ingress[i].egress;
          undefine ingress[i].class;
          undefine ingress[i].cells;
          undefine ingress[i].received;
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

    -- WRITE-SLOT TABLE
    claim_now := claim_next;
    undefine claim_next;
  end;
end;

-- INVARIANTS

-- An allocated cell that is not yet written is named by a queue reserve or by an ingress.
function no_cell_lost(): boolean;
var named: array [Addr] of boolean;
begin
  for a: Addr do
    named[a] := free[a] | written[a];
  end;
  for e: Port do
    for c: Class do
      if queue_exists(e, c) then named[reserve[e][c]] := true; end;
    end;
  end;
  for i: Port do
    if !isundefined(ingress[i].next_addr) then named[ingress[i].next_addr] := true; end;
    if !isundefined(ingress[i].successor) then named[ingress[i].successor] := true; end;
  end;
  return forall a: Addr do named[a] end;
end;

invariant "no allocated cell is lost"
  no_cell_lost();

-- DEADLOCK FREEDOM

-- Once every TLP is out the model starts over, so a state in which no cycle changes anything
-- is a deadlock that the checker reports.
rule "every TLP delivered"
  ingress[0].started = TLPS & ingress[1].started = 1 & idle()
  & forall i: Port do ingress[i].count = 0 end
==>
begin
  for id: Id do
    if !isundefined(route_egress[id]) then
      assert picked[id] "TLP delivered without a pick";
    end;
  end;
  for a: Addr do
    assert free[a] | !unreferenced(a) "cell leaked";
  end;
  reset();
end;
