-- Size: a host and a drive port, one request tag, TLPs of at most two cells, an admission queue
-- of two requests at the host ingress and one at the drive.
--
-- Not modelled: cycles inside the buffer. An admitted TLP is written whole in the next
-- admission cycle, and a read cell is freed as soon as two later cells of its queue are written.
-- The timing of the link writes, the broadcast and the frees is in the pipeline model.

-- CONSTANTS

const
  FAULT: 0;                -- 0 none, else the number of a deliberately broken rule
  ALPHA_QUARTERS: 8;       -- dynamic threshold alpha in quarters (8 = 2)
  WRITE_RO_PASSES: false;  -- PCIe lets a non-posted request with data pass only under ID-based ordering

  HOST: 0;
  DRIVE: 1;
  POSTED: 0;
  NONPOSTED: 1;
  COMPLETION: 2;

  CELLS: 12;
  QUEUES: 4;               -- queues that carry traffic: posted both ways, requests, completions
  ADMIT_DEPTH: 2;          -- admission queue of the host ingress, the drive's holds one
  HOST_NP_POOL: 1;         -- the host sends no completions and the drive no requests
  DRIVE_CPL_POOL: 1;
  QUEUE_DEPTH: 3;
  TAGS: 1;

  -- credits advertised by the ingress (they match the pools) and by each link partner
  IN_HDR_P: 2;             -- the drive gets one posted credit of each kind
  IN_DATA_P: 4;
  OUT_HDR_P: 1;
  OUT_DATA_P: 3;
  OUT_HDR_NP: 1;
  OUT_DATA_NP: 1;
  OUT_HDR_CPL: 1;
  OUT_DATA_CPL: 1;

-- TYPES

type
  Port: 0..1;
  Class: 0..2;
  Count: 0..7;
  Credit: 0..7;
  Signed: -16..16;
  Tag: 0..TAGS-1;
  Kind: enum { MWR, MRD, NPW, CPLD, CPL };

  Tlp: record
    kind: Kind;
    ro: boolean;
    source: Port;
    egress: Port;
    cells: 1..2;
    data: Credit;            -- data credits at the egress
    replaced: boolean;
    replaced_data: boolean;
    dropped: boolean;
    tag: Tag;
    stored: 0..2;            -- cells written and not yet read
    admitted: boolean;
    stamp_wait: Count;       -- posted TLPs written to the egress before it and not yet picked
    done: boolean;
    older: Count;            -- older TLPs of its stream and class not yet delivered
    ahead: Count;            -- older posted TLPs of its stream not yet delivered
  end;

  Queue: record
    count: 0..QUEUE_DEPTH;
    entry: array [0..QUEUE_DEPTH-1] of Tlp;
  end;

  Request: record
    kind: Kind;
    tag: Tag;
  end;

-- STATE

var
  -- link partners
  tx_hdr: array [Port] of array [Class] of Credit;
  tx_data: array [Port] of array [Class] of Credit;
  owed_hdr: array [Port] of array [Class] of Credit;
  owed_data: array [Port] of array [Class] of Credit;
  outstanding: array [Port] of array [Tag] of Kind;
  pending: array [Port] of Request;

  -- ingress: TLPs in arrival order, the admitted ones first, and a dropped TLP
  arrival: array [Port] of array [0..ADMIT_DEPTH-1] of Tlp;
  arrivals: array [Port] of 0..ADMIT_DEPTH;
  decided: array [Port] of 0..ADMIT_DEPTH;
  dropping: array [Port] of Tlp;

  -- buffer manager
  free_cells: 0..CELLS;
  held: array [Port] of array [Class] of 0..2;   -- tail cells read and not yet freed
  queue: array [Port] of array [Class] of Queue;
  queue_cells: array [Port] of array [Class] of Count;
  shared_used: Count;
  np_used: array [Port] of Count;
  cpl_used: array [Port] of Count;
  posted_waiting: array [Port] of Count;

  -- egress
  credit_hdr: array [Port] of array [Class] of Credit;
  credit_data: array [Port] of array [Class] of Credit;
  head: array [Port] of array [Class] of Tlp;

  -- TLPs of each stream and class not yet delivered
  in_flight: array [Port] of array [Port] of array [Class] of Count;

-- HELPERS

function other(p: Port): Port;
begin
  return 1 - p;
end;

function class_of(kind: Kind): Class;
begin
  switch kind
  case MWR: return POSTED;
  case MRD, NPW: return NONPOSTED;
  else return COMPLETION;
  end;
end;

function np_pool(p: Port): Count;
begin
  if p = HOST then return HOST_NP_POOL; else return 0; end;
end;

function cpl_pool(p: Port): Count;
begin
  if p = DRIVE then return DRIVE_CPL_POOL; else return 0; end;
end;

function in_hdr(p: Port; c: Class): Credit;
begin
  switch c
  case POSTED: if p = HOST then return IN_HDR_P; else return 1; end;
  case NONPOSTED: return np_pool(p);
  else return cpl_pool(p);
  end;
end;

function in_data(p: Port; c: Class): Credit;
begin
  switch c
  case POSTED: if p = HOST then return IN_DATA_P; else return 1; end;
  case NONPOSTED: return np_pool(p);
  else return cpl_pool(p);
  end;
end;

function out_hdr(c: Class): Credit;
begin
  switch c
  case POSTED: return OUT_HDR_P;
  case NONPOSTED: return OUT_HDR_NP;
  else return OUT_HDR_CPL;
  end;
end;

function out_data(c: Class): Credit;
begin
  switch c
  case POSTED: return OUT_DATA_P;
  case NONPOSTED: return OUT_DATA_NP;
  else return OUT_DATA_CPL;
  end;
end;

-- Class and data credits that the TLP took at its ingress.
function entry_class(t: Tlp): Class;
begin
  if t.replaced then
    return NONPOSTED;
  end;
  return class_of(t.kind);
end;

function entry_data(t: Tlp): Credit;
begin
  if t.replaced then
    if t.replaced_data then return 1; else return 0; end;
  end;
  return t.data;
end;

-- One tail cell per queue, and one more for a class whose two egress pointers both await their
-- entries, that is a queue holding two read cells.
function tails_set_aside(): 0..12;
var n: 0..12;
begin
  n := QUEUES;
  if FAULT != 5 then
    for e: Port do
      for c: Class do
        if held[e][c] = 2 then n := n + 1; end;
      end;
    end;
  end;
  return n;
end;

function tails_held(): 0..12;
var n: 0..12;
begin
  n := 0;
  for e: Port do
    for c: Class do
      n := n + held[e][c];
    end;
  end;
  return n;
end;

function free_shared(): Signed;
begin
  return CELLS - tails_set_aside() - HOST_NP_POOL - DRIVE_CPL_POOL - shared_used;
end;

function is_empty(t: Tlp): boolean;
begin
  return isundefined(t.kind);
end;

-- PCIe rule for a TLP that overtakes an older posted TLP of its stream
function may_pass_posted(t: Tlp): boolean;
begin
  switch t.kind
  case MWR: return false;
  case MRD: return false;
  case NPW: return t.ro & WRITE_RO_PASSES;
  else return t.ro;
  end;
end;

-- Scheduler rule at the egress, from the stamp
function order_allows(t: Tlp): boolean;
begin
  if class_of(t.kind) = POSTED | t.stamp_wait = 0 then
    return true;
  end;
  if FAULT = 1 & t.kind = MRD & t.ro then
    return true;
  end;
  return (t.kind = NPW & t.ro & WRITE_RO_PASSES) | ((t.kind = CPLD | t.kind = CPL) & t.ro);
end;

procedure take_cell();
begin
  if free_cells = 0 then
    error "allocation found no free cell";
  end;
  free_cells := free_cells - 1;
end;

-- Cells of queue (e, c) written and not yet read.
function queue_unread(e: Port; c: Class): Count;
var n: Count;
begin
  n := 0;
  for i: 0..QUEUE_DEPTH-1 do
    if i < queue[e][c].count then
      n := n + queue[e][c].entry[i].stored;
    end;
  end;
  if !is_empty(head[e][c]) then
    if !isundefined(head[e][c].stored) then
      n := n + head[e][c].stored;
    end;
  end;
  return n;
end;

-- A link entry names the cell two places on, so a read cell is freed only once two later cells
-- of its queue are written. The cells held are the last ones read.
procedure settle_tails(e: Port; c: Class);
var keep: 0..2;
begin
  keep := held[e][c];
  if queue_unread(e, c) >= 2 then
    keep := 0;
  elsif queue_unread(e, c) = 1 & keep > 1 then
    keep := 1;
  end;
  free_cells := free_cells + held[e][c] - keep;
  held[e][c] := keep;
end;

procedure give_cell(var t: Tlp);
begin
  assert t.stored > 0 "cell freed twice";
  t.stored := t.stored - 1;
  assert held[t.egress][class_of(t.kind)] < 2 "third tail cell held";
  held[t.egress][class_of(t.kind)] := held[t.egress][class_of(t.kind)] + 1;
  settle_tails(t.egress, class_of(t.kind));
end;

procedure release(p: Port; c: Class; hdr: Credit; data: Credit);
begin
  tx_hdr[p][c] := tx_hdr[p][c] + hdr;
  tx_data[p][c] := tx_data[p][c] + data;
  if tx_hdr[p][c] > in_hdr(p, c) | tx_data[p][c] > in_data(p, c) then
    error "credits released that were never taken";
  end;
end;

-- Last cell freed: pool accounting and the ingress release.
procedure tlp_done(var t: Tlp);
begin
  assert queue_cells[t.egress][class_of(t.kind)] >= t.cells "queue length underflow";
  queue_cells[t.egress][class_of(t.kind)] := queue_cells[t.egress][class_of(t.kind)] - t.cells;

  if t.replaced then
    np_used[t.source] := np_used[t.source] - t.cells;
  else
    switch class_of(t.kind)
    case POSTED: shared_used := shared_used - t.cells;
    case NONPOSTED: np_used[t.source] := np_used[t.source] - t.cells;
    else cpl_used[t.source] := cpl_used[t.source] - t.cells;
    end;
  end;

  if t.replaced & FAULT != 2 then
    if t.replaced_data then
      release(t.source, NONPOSTED, 1, 1);
    else
      release(t.source, NONPOSTED, 1, 0);
    end;
  else
    release(t.source, class_of(t.kind), 1, t.data);
  end;

  t.done := true;
end;

-- A TLP reached its partner: the younger ones of its stream have one fewer ahead of them.
procedure age(var t: Tlp; delivered: Tlp);
begin
  if !is_empty(t) then
    if t.source = delivered.source & t.egress = delivered.egress then
      if class_of(t.kind) = class_of(delivered.kind) & t.older > 0 then
        t.older := t.older - 1;
      end;
      if class_of(delivered.kind) = POSTED & t.ahead > 0 then
        t.ahead := t.ahead - 1;
      end;
    end;
  end;
end;

procedure delivered(t: Tlp);
var c: Class;
begin
  c := class_of(t.kind);
  in_flight[t.source][t.egress][c] := in_flight[t.source][t.egress][c] - 1;
  for p: Port do
    for i: 0..ADMIT_DEPTH-1 do
      age(arrival[p][i], t);
    end;
    for q: Class do
      for i: 0..QUEUE_DEPTH-1 do
        age(queue[p][q].entry[i], t);
      end;
      age(head[p][q], t);
    end;
  end;
end;

-- A posted TLP was picked at egress e: the stamps of everything waiting there move up.
procedure posted_picked(e: Port);
begin
  posted_waiting[e] := posted_waiting[e] - 1;
  for c: Class do
    if c != POSTED then
      for i: 0..QUEUE_DEPTH-1 do
        if i < queue[e][c].count & queue[e][c].entry[i].stamp_wait > 0 then
          queue[e][c].entry[i].stamp_wait := queue[e][c].entry[i].stamp_wait - 1;
        end;
      end;
      if !is_empty(head[e][c]) then
        if head[e][c].stamp_wait > 0 then
          head[e][c].stamp_wait := head[e][c].stamp_wait - 1;
        end;
      end;
    end;
  end;
end;

-- Partner p puts a TLP on its link into ingress p.
procedure arrive(p: Port; var t: Tlp);
begin
  t.source := p;
  t.done := false;
  t.admitted := false;
  if t.dropped then
    assert is_empty(dropping[p]) "ingress overrun";
    t.older := 0;
    t.ahead := 0;
    dropping[p] := t;
  else
    assert arrivals[p] < ADMIT_DEPTH "ingress overrun";
    t.older := in_flight[p][t.egress][class_of(t.kind)];
    t.ahead := in_flight[p][t.egress][POSTED];
    in_flight[p][t.egress][class_of(t.kind)] := in_flight[p][t.egress][class_of(t.kind)] + 1;
    arrival[p][arrivals[p]] := t;
    arrivals[p] := arrivals[p] + 1;
  end;
end;

function can_receive(p: Port; drop: boolean): boolean;
begin
  if drop then return is_empty(dropping[p]); end;
  if p = DRIVE then return arrivals[p] = 0; end;
  return arrivals[p] < ADMIT_DEPTH;
end;

-- The oldest request of ingress p not yet admitted.
function request_of(p: Port): Tlp;
var t: Tlp;
begin
  undefine t;
  if decided[p] < arrivals[p] then
    t := arrival[p][decided[p]];
  end;
  return t;
end;

procedure queue_pop(e: Port; c: Class);
begin
  for i: 0..QUEUE_DEPTH-1 do
    if i < QUEUE_DEPTH - 1 then
      queue[e][c].entry[i] := queue[e][c].entry[i + 1];
    end;
  end;
  undefine queue[e][c].entry[QUEUE_DEPTH-1];
  queue[e][c].count := queue[e][c].count - 1;
end;

-- Admission of the oldest request of ingress p: its cells count as used from now on.
procedure admit(p: Port);
var
  t: Tlp;
  c: Class;
begin
  t := arrival[p][decided[p]];
  c := class_of(t.kind);
  if c = POSTED then
    shared_used := shared_used + t.cells;
  elsif t.replaced | c = NONPOSTED then
    np_used[p] := np_used[p] + t.cells;
  else
    cpl_used[p] := cpl_used[p] + t.cells;
  end;
  queue_cells[t.egress][c] := queue_cells[t.egress][c] + t.cells;
  arrival[p][decided[p]].admitted := true;
  decided[p] := decided[p] + 1;
end;

-- Write the oldest admitted TLP of ingress p into its queue.
procedure write_tlp(p: Port);
var
  t: Tlp;
  e: Port;
  c: Class;
begin
  t := arrival[p][0];
  e := t.egress;
  c := class_of(t.kind);
  for i: 0..ADMIT_DEPTH-2 do
    arrival[p][i] := arrival[p][i + 1];
  end;
  undefine arrival[p][ADMIT_DEPTH-1];
  arrivals[p] := arrivals[p] - 1;
  decided[p] := decided[p] - 1;

  for k: 1..2 do
    if k <= t.cells then
      take_cell();
    end;
  end;
  t.stored := t.cells;
  undefine t.admitted;

  if c = POSTED then
    posted_waiting[e] := posted_waiting[e] + 1;
    t.stamp_wait := 0;
  else
    t.stamp_wait := posted_waiting[e];
  end;

  assert queue[e][c].count < QUEUE_DEPTH "model queue depth too small";
  queue[e][c].entry[queue[e][c].count] := t;
  queue[e][c].count := queue[e][c].count + 1;
  settle_tails(e, c);
end;

-- Pool check of a non-posted or completion TLP, which must never have to wait.
function pool_fits(t: Tlp): boolean;
begin
  if t.replaced | class_of(t.kind) = NONPOSTED then
    return np_used[t.source] + t.cells <= np_pool(t.source);
  end;
  return cpl_used[t.source] + t.cells <= cpl_pool(t.source);
end;

function threshold_fits(t: Tlp; limit: Signed): boolean;
var length: Count;
begin
  length := queue_cells[t.egress][POSTED];
  if FAULT != 4 & t.cells > limit then
    return false;
  end;
  return (length + t.cells) * 4 <= ALPHA_QUARTERS * limit | (length = 0 & t.cells <= limit);
end;

function is_posted_request(t: Tlp): boolean;
begin
  if is_empty(t) then
    return false;
  end;
  return class_of(t.kind) = POSTED;
end;

-- STARTSTATE

startstate
begin
  for p: Port do
    for c: Class do
      tx_hdr[p][c] := in_hdr(p, c);
      tx_data[p][c] := in_data(p, c);
      if c = POSTED then
        owed_hdr[p][c] := out_hdr(c);
        owed_data[p][c] := out_data(c);
        credit_hdr[p][c] := 0;
        credit_data[p][c] := 0;
      else
        owed_hdr[p][c] := 0;
        owed_data[p][c] := 0;
        credit_hdr[p][c] := out_hdr(c);
        credit_data[p][c] := out_data(c);
      end;
      queue[p][c].count := 0;
      undefine queue[p][c].entry;
      queue_cells[p][c] := 0;
      held[p][c] := 0;
      undefine head[p][c];
      for d: Port do
        in_flight[p][d][c] := 0;
      end;
    end;
    undefine outstanding[p];
    undefine pending[p];
    undefine arrival[p];
    undefine dropping[p];
    arrivals[p] := 0;
    decided[p] := 0;
    np_used[p] := 0;
    cpl_used[p] := 0;
    posted_waiting[p] := 0;
  end;
  shared_used := 0;

  free_cells := CELLS;
end;

-- The egress hands a TLP to partner p.
procedure deliver(p: Port; t: Tlp);
var c: Class;
begin
  c := class_of(t.kind);
  if t.older > 0 then
    error "class order broken";
  end;
  if t.ahead > 0 & !may_pass_posted(t) then
    error "TLP passed an older posted TLP";
  end;
  delivered(t);

  switch c
  case POSTED:
    owed_hdr[p][c] := owed_hdr[p][c] + 1;
    owed_data[p][c] := owed_data[p][c] + t.data;
  case NONPOSTED:
    if !isundefined(pending[p].kind) then
      error "request beyond the advertised credits";
    end;
    pending[p].kind := t.kind;
    pending[p].tag := t.tag;
  else
    if isundefined(outstanding[p][t.tag]) then
      error "completion with no request outstanding";
    end;
    if outstanding[p][t.tag] != t.kind then
      error "completion of the wrong type";
    end;
    undefine outstanding[p][t.tag];
    credit_hdr[p][c] := credit_hdr[p][c] + 1;
    credit_data[p][c] := credit_data[p][c] + t.data;
  end;
end;

-- LINK PARTNERS

ruleset p: Port; size: 1..2; drop: boolean do
  rule "partner sends a posted write"
    can_receive(p, drop) & tx_hdr[p][POSTED] >= 1 & tx_data[p][POSTED] >= 2 * size - 1
    & (p = HOST | (!drop & size = 1)) & (!drop | size = 1)
  ==>
  var t: Tlp;
  begin
    undefine t;
    t.kind := MWR;
    t.ro := false;
    t.egress := other(p);
    t.cells := size;
    t.data := 2 * size - 1;
    t.replaced := false;
    t.replaced_data := false;
    t.dropped := drop;
    tx_hdr[p][POSTED] := tx_hdr[p][POSTED] - 1;
    tx_data[p][POSTED] := tx_data[p][POSTED] - t.data;
    arrive(p, t);
  end;
end;

-- A request from the host to the drive, or to the switch: a configuration read or write of a
-- bridge, which the ingress replaces with its completion.
ruleset p: Port; with_data: boolean; to_switch: boolean; tag: Tag do
  rule "partner sends a request"
    can_receive(p, false) & isundefined(outstanding[p][tag])
    & tx_hdr[p][NONPOSTED] >= 1 & (!with_data | tx_data[p][NONPOSTED] >= 1)
    & (tag = 0 | !isundefined(outstanding[p][0]))
    & p = HOST
  ==>
  var t: Tlp;
  begin
    undefine t;
    -- RO is set on every request to the other port: a read must still wait, a write may pass
    t.ro := !to_switch;
    t.tag := tag;
    t.dropped := false;
    t.replaced_data := with_data;
    t.cells := 1;
    tx_hdr[p][NONPOSTED] := tx_hdr[p][NONPOSTED] - 1;
    if with_data then
      tx_data[p][NONPOSTED] := tx_data[p][NONPOSTED] - 1;
    end;

    if to_switch then
      t.replaced := true;
      t.egress := p;
      if with_data then
        t.kind := CPL;
        t.data := 0;
      else
        t.kind := CPLD;
        t.data := 1;
      end;
    else
      t.replaced := false;
      t.egress := other(p);
      if with_data then
        t.kind := NPW;
        t.data := 1;
      else
        t.kind := MRD;
        t.data := 0;
      end;
    end;

    if t.kind = MRD | t.kind = CPLD then
      outstanding[p][tag] := CPLD;
    else
      outstanding[p][tag] := CPL;
    end;
    arrive(p, t);
  end;
end;

ruleset p: Port; ro: boolean do
  rule "partner sends a completion"
    !isundefined(pending[p].kind) & can_receive(p, false) & (p = DRIVE | !ro)
    & tx_hdr[p][COMPLETION] >= 1
    & (pending[p].kind != MRD | tx_data[p][COMPLETION] >= 1)
  ==>
  var t: Tlp;
  begin
    undefine t;
    t.ro := ro;
    t.tag := pending[p].tag;
    t.egress := other(p);
    t.cells := 1;
    t.replaced := false;
    t.replaced_data := false;
    t.dropped := false;
    if pending[p].kind = MRD then
      t.kind := CPLD;
      t.data := 1;
    else
      t.kind := CPL;
      t.data := 0;
    end;
    tx_hdr[p][COMPLETION] := tx_hdr[p][COMPLETION] - 1;
    tx_data[p][COMPLETION] := tx_data[p][COMPLETION] - t.data;

    -- non-posted credits are held until the completion has gone out
    credit_hdr[p][NONPOSTED] := credit_hdr[p][NONPOSTED] + 1;
    if pending[p].kind = NPW then
      credit_data[p][NONPOSTED] := credit_data[p][NONPOSTED] + 1;
    end;
    undefine pending[p];
    arrive(p, t);
  end;
end;

-- Posted credits, the initial ones included, are held back as long as the partner likes.
-- Completion credits return at once, and non-posted credits once the partner has sent the completion.
ruleset p: Port; c: Class do
  rule "partner returns credits"
    c = POSTED & (owed_hdr[p][c] > 0 | owed_data[p][c] > 0)
  ==>
  begin
    credit_hdr[p][c] := credit_hdr[p][c] + owed_hdr[p][c];
    credit_data[p][c] := credit_data[p][c] + owed_data[p][c];
    owed_hdr[p][c] := 0;
    owed_data[p][c] := 0;
  end;
end;

-- INGRESS

ruleset p: Port do
  rule "ingress drops an unrouted posted TLP"
    !is_empty(dropping[p])
  ==>
  begin
    if FAULT != 3 then
      release(p, POSTED, 1, dropping[p].data);
    end;
    undefine dropping[p];
  end;
end;

-- Head registers refill as soon as a TLP is waiting, so the model takes no step for it.
procedure refill();
begin
  for e: Port do
    for c: Class do
      if is_empty(head[e][c]) & queue[e][c].count > 0 then
        head[e][c] := queue[e][c].entry[0];
        queue_pop(e, c);
        give_cell(head[e][c]);
        if head[e][c].cells = 1 then
          tlp_done(head[e][c]);
        end;
      end;
    end;
  end;
end;

-- ADMISSION

-- The oldest undecided request of every ingress is judged in one cycle. The port at the
-- round-robin pointer sees the whole shared space, the other sees it less the pointer port's
-- posted request. A refused request is judged again later, and the requests behind it wait.
-- A TLP admitted in an earlier cycle is written first, one per ingress.
ruleset first: Port do
  rule "admission cycle"
    exists p: Port do arrivals[p] > 0 end
  ==>
  var
    limit: Signed;
    second: Port;
    take: array [Port] of boolean;
    request: array [Port] of Tlp;
    room: Signed;
  begin
    second := other(first);
    for p: Port do
      if decided[p] > 0 then
        write_tlp(p);
      end;
    end;
    refill();
    for p: Port do
      request[p] := request_of(p);
    end;
    room := free_shared();
    for p: Port do
      take[p] := false;
      if !is_empty(request[p]) then
        if class_of(request[p].kind) = POSTED then
          limit := free_shared();
          if p = second & is_posted_request(request[first]) then
            limit := limit - request[first].cells;
          end;
          take[p] := threshold_fits(request[p], limit);
        else
          if !pool_fits(request[p]) then
            error "non-posted or completion TLP found its pool full";
          end;
          take[p] := true;
        end;
      end;
    end;

    -- one TLP per queue per cycle
    if take[first] & take[second] then
      if request[first].egress = request[second].egress
         & class_of(request[first].kind) = class_of(request[second].kind) then
        take[second] := false;
      end;
    end;

    if take[first] then
      admit(first);
    end;
    if take[second] then
      admit(second);
    end;

    -- The room may be short by a tail cell that a read added since, but admission never takes
    -- it below zero.
    assert free_shared() >= 0 | free_shared() = room "posted TLPs admitted past the shared room";
  end;
end;

-- EGRESS

-- The cells after the first are read on the way out and are not a step of their own.
ruleset e: Port; c: Class do
  rule "egress picks a TLP"
    !is_empty(head[e][c])
    & credit_hdr[e][c] >= 1 & credit_data[e][c] >= head[e][c].data
    & order_allows(head[e][c])
  ==>
  begin
    credit_hdr[e][c] := credit_hdr[e][c] - 1;
    credit_data[e][c] := credit_data[e][c] - head[e][c].data;
    if c = POSTED then
      posted_picked(e);
    end;
    if head[e][c].cells = 2 then
      give_cell(head[e][c]);
      tlp_done(head[e][c]);
    end;
    undefine head[e][c].stamp_wait;
    undefine head[e][c].stored;
    undefine head[e][c].done;
    deliver(e, head[e][c]);
    undefine head[e][c];
    refill();
  end;
end;

-- INVARIANTS

-- Every cell is free, a queue tail, or held by exactly one TLP in the buffer.
function cells_balance(): boolean;
var n: 0..CELLS;
begin
  n := free_cells;
  for e: Port do
    for c: Class do
      n := n + held[e][c];
      for i: 0..QUEUE_DEPTH-1 do
        if i < queue[e][c].count then
          n := n + queue[e][c].entry[i].stored;
        end;
      end;
      if !is_empty(head[e][c]) then
        if !isundefined(head[e][c].stored) then
          n := n + head[e][c].stored;
        end;
      end;
    end;
  end;
  return n = CELLS;
end;

-- Ingress credits held by the partner or taken by a TLP that still holds cells, and the cells
-- counted as used against the shared region and the pools.
function ingress_accounts_balance(): boolean;
var
  hdr: array [Port] of array [Class] of Count;
  data: array [Port] of array [Class] of Count;
  used: array [Port] of array [Class] of Count;
  t: Tlp;
  live: boolean;
begin
  for p: Port do
    for c: Class do
      hdr[p][c] := tx_hdr[p][c];
      data[p][c] := tx_data[p][c];
      used[p][c] := 0;
    end;
  end;

  for p: Port do
    for i: 0..ADMIT_DEPTH-1 do
      if i < arrivals[p] then
        t := arrival[p][i];
        hdr[p][entry_class(t)] := hdr[p][entry_class(t)] + 1;
        data[p][entry_class(t)] := data[p][entry_class(t)] + entry_data(t);
        if t.admitted then
          used[p][entry_class(t)] := used[p][entry_class(t)] + t.cells;
        end;
      end;
    end;
    if !is_empty(dropping[p]) then
      hdr[p][POSTED] := hdr[p][POSTED] + 1;
      data[p][POSTED] := data[p][POSTED] + dropping[p].data;
    end;
  end;

  for e: Port do
    for q: Class do
      for i: 0..QUEUE_DEPTH do
        undefine t;
        live := false;
        if i < QUEUE_DEPTH then
          if i < queue[e][q].count then
            t := queue[e][q].entry[i];
            live := true;
          end;
        elsif i = QUEUE_DEPTH then
          if !is_empty(head[e][q]) then
            t := head[e][q];
            live := !t.done;
          end;
        end;
        if live then
          hdr[t.source][entry_class(t)] := hdr[t.source][entry_class(t)] + 1;
          data[t.source][entry_class(t)] := data[t.source][entry_class(t)] + entry_data(t);
          used[t.source][entry_class(t)] := used[t.source][entry_class(t)] + t.cells;
        end;
      end;
    end;
  end;

  return (forall p: Port do forall c: Class do hdr[p][c] = in_hdr(p, c) & data[p][c] = in_data(p, c) end end)
    & shared_used = used[HOST][POSTED] + used[DRIVE][POSTED]
    & (forall p: Port do np_used[p] = used[p][NONPOSTED] & cpl_used[p] = used[p][COMPLETION] end);
end;

-- Egress credits: counter, TLPs picked and not yet received, and credits the partner still holds.
function egress_credits_balance(): boolean;
var
  hdr: array [Port] of array [Class] of Count;
  data: array [Port] of array [Class] of Count;
  t: Tlp;
begin
  for e: Port do
    for c: Class do
      hdr[e][c] := credit_hdr[e][c] + owed_hdr[e][c];
      data[e][c] := credit_data[e][c] + owed_data[e][c];
    end;
    if !isundefined(pending[e].kind) then
      hdr[e][NONPOSTED] := hdr[e][NONPOSTED] + 1;
      if pending[e].kind = NPW then
        data[e][NONPOSTED] := data[e][NONPOSTED] + 1;
      end;
    end;
  end;
  return forall e: Port do forall c: Class do hdr[e][c] = out_hdr(c) & data[e][c] = out_data(c) end end;
end;

invariant "every cell has exactly one owner"
  cells_balance();

invariant "ingress credits and cell counts balance"
  ingress_accounts_balance();

invariant "egress credits balance"
  egress_credits_balance();

invariant "queue tails fit the cells set aside"
  tails_held() <= tails_set_aside();

-- DEADLOCK FREEDOM

-- From every state the partners can stop sending and the switch then drains.
liveness "switch drains"
  forall p: Port do
    arrivals[p] = 0 & is_empty(dropping[p]) & isundefined(pending[p].kind)
    & (forall c: Class do queue[p][c].count = 0 & is_empty(head[p][c]) end)
    & (forall k: Tag do isundefined(outstanding[p][k]) end)
  end;
