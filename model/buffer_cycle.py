#!/usr/bin/env python3
import argparse
import sys
from collections import Counter, deque

PORTS = 6
POSTED, NONPOSTED, COMPLETION = 0, 1, 2
STAGE_CELLS = 6
PENDING_SLOTS = 2
ROWS = 64

# Credits the core advertises to each link partner, and the partner's own, per class
INGRESS_HEADER = (32, 6, 8)
INGRESS_DATA = (256, 6, 32)
PARTNER_HEADER = (24, 12, 24)
PARTNER_DATA = (192, 24, 192)
RELEASE_DELAY = 5
RETURN_DELAY = 3

# Gen4 x4 link rate in % of port rate for TLPs of 1 and 2 beats
LINK_RATE = {1: 46, 2: 77}

# Scheme options, each one can be overridden with --set NAME=VALUE:
#   own_entry    a first cell writes its own link entry (revision B)
#   admit_ahead  a first cell is judged when it enters the FIFO, not at its head
#   queue_gap    a queue admits no first cell in the cycle after its last one
#   tail_wait    a cell waits while its unwritten predecessor is at another FIFO head
#   chains       interleaved chains per queue (entry of cell k names cell k + chains)
#   spread       a cell avoids the pair of the previous cell of its TLP
#   book         placement books the pair of the expected read cycle
#   fifo         ingress FIFO cells
#   chase        cycles from a read grant to the read of the cell its entry names
#   broadcast    cycles from a link write to the read of the cell it names
#   link_skip    0: a pair serves one read, always with its link entry
#                1: a pair serves one read per bank, of which at most one reads the link
#                   memory. A read skips the link memory when the egress holds the entry
#                   from the broadcast, or when the entry was not yet written when the
#                   egress learned the cell.
#                2: as 1, but a read skips the link memory only while the entry is unwritten
#                3: as 1, but a read skips the link memory only when the entry is held
#                4: as 1, but a cell learned from a held entry always reads the link memory
#   urgency      reads rank by the beats staged at their egress (0: continuations first)
#   iterations   grant-accept iterations of the read matching (0: one pass in pair order)
#   write_first  a pair that takes a write serves at most one read
#   head_first   head refills rank with continuations
#   offer        unread cells of the TLP being read that an egress offers per cycle
REVISIONS = {
    "B": dict(own_entry=1, admit_ahead=0, queue_gap=1, tail_wait=1, chains=1, spread=0, book=0,
              fifo=4, chase=1, broadcast=3, link_skip=0, urgency=0, iterations=0),
    "C": dict(own_entry=0, admit_ahead=1, queue_gap=0, tail_wait=1, chains=2, spread=1, book=0,
              fifo=6, chase=2, broadcast=2, link_skip=1, urgency=4, iterations=2),
}


def host_of(port):
    return 0 if port in (0, 1, 2) else 3


def peer_of(port):
    return {1: 2, 2: 1, 4: 5, 5: 4}[port]


def is_drive(port):
    return port not in (0, 3)


class Tlp:
    def __init__(self, src, egress, klass, beats, data_credits):
        self.src = src
        self.egress = egress
        self.klass = klass
        self.beats = beats
        self.cells = [Cell(self, n) for n in range((beats + 1) // 2)]
        self.data_credits = data_credits
        self.seq = None            # pick order at the egress


class Cell:
    def __init__(self, tlp, index):
        self.tlp = tlp
        self.index = index
        self.pair = self.bank = self.row = None
        self.written = None
        self.entered = None
        self.head_since = None
        self.pred = None           # cell whose link entry names this one
        self.succ = None           # cell that this cell's link entry names
        self.announce = None       # cycle from which chain_new names this cell
        self.link_cycle = None     # cycle in which the entry naming this cell was written
        self.grant = None
        self.link_read = True      # the granted read also read the link entry
        self.named = []            # cells written earlier that this cell's own entry names
        self.lost = None           # why its last request was not granted

    @property
    def first(self):
        return self.index == 0

    @property
    def last(self):
        return self.index == len(self.tlp.cells) - 1


# TRAFFIC

class Generator:
    def __init__(self, kind, size, ports):
        self.kind = kind
        self.size = size
        self.ports = ports
        self.step = [0] * PORTS

    def make(self, port):
        step = self.step[port]
        self.step[port] += 1
        host = host_of(port)
        first = host + 1
        if self.kind == "workload":
            if not is_drive(port):
                target = first if step % 4 < 2 else first + 1
                if step % 2 == 0:
                    return Tlp(port, target, POSTED, 17, 16)
                return Tlp(port, target, NONPOSTED, 1, 0)
            if step % 4 == 0:
                return Tlp(port, host, COMPLETION, 17, 16)
            if step % 4 == 2:
                return Tlp(port, host, POSTED, 17, 16)
            return Tlp(port, peer_of(port), POSTED, 17, 16)
        if self.kind == "permute":
            target = {0: 1, 1: 2, 2: 0, 3: 4, 4: 5, 5: 3}[port]
        elif self.kind == "single":
            target = 1
        elif not is_drive(port):
            target = first + 1 if step % 2 else first
        else:
            target = host if step % 2 else peer_of(port)
        return Tlp(port, target, POSTED, self.size, self.size - 1)


class Ingress:
    def __init__(self, port, start):
        self.port = port
        self.start = start
        self.send = deque()
        self.current = None
        self.beat = 0
        self.fifo = deque()
        self.decode = deque()
        self.used = 0
        self.header = list(INGRESS_HEADER)
        self.data = list(INGRESS_DATA)
        self.pending = []          # link writes: [first cycle, target cell, named cell]
        self.stall = None
        self.blocked = None


class Egress:
    def __init__(self, port):
        self.port = port
        self.header = list(PARTNER_HEADER)
        self.data = list(PARTNER_DATA)
        self.returns = []
        self.head = [None, None, None]       # [tlp, cycle valid]
        self.waiting = [deque(), deque(), deque()]
        self.cont = None
        self.flight = []                     # [cycle the cell reaches staging, cell]
        self.staging = deque()               # [cell, beats left, first pins cycle]
        self.sending = False
        self.expect = (0, 0)                 # pick order and index of the next cell on tx
        self.tx_tlp = None
        self.tx_beats = 0
        self.idle_inside = 0
        self.gap = 0
        self.gap_max = 0
        self.picks = 0
        self.pick_rr = 0
        self.refill_rr = 0
        self.incoming = None
        self.early = None
        self.next_read = 0                   # cycle at which placement expects the next read
        self.no_pick = {}


class Model:
    def __init__(self, revision, banks, phase=0):
        self.rev = dict(REVISIONS[revision]) if isinstance(revision, str) else revision
        self.banks = banks
        self.pairs = (banks + 1) // 2
        self.cycle = 0
        self.ingress = [Ingress(p, phase * (3 * p + 1) % 11) for p in range(PORTS)]
        self.egress = [Egress(p) for p in range(PORTS)]
        self.free = [set(range(ROWS)) for _ in range(banks)]
        self.queue_tlps = {}
        self.last_admit = {}
        self.booked = {}
        self.generator = None
        self.rotation = phase % PORTS
        self.releases = []
        self.frees = []
        self.reasons = None
        self.counted = set()
        self.slot_wait = {}

    def pair_banks(self, pair):
        return [b for b in (2 * pair, 2 * pair + 1) if b < self.banks]

    # INGRESS

    def refill(self):
        if self.generator is None:
            return
        for p in self.generator.ports:
            while len(self.ingress[p].send) < 3:
                self.ingress[p].send.append(self.generator.make(p))

    def pick_next(self, ig):
        skipped = [False] * 3
        for n, tlp in enumerate(ig.send):
            k = tlp.klass
            if not skipped[k] and (k == POSTED or not skipped[POSTED]) and ig.header[k] >= 1 \
                    and ig.data[k] >= tlp.data_credits:
                return n
            skipped[k] = True
        return -1

    def rx(self, ig):
        t = self.cycle
        ig.stall = None
        if t < ig.start:
            return
        while ig.decode and ig.decode[0][0] <= t:
            cell = ig.decode.popleft()[1]
            cell.entered = t
            ig.fifo.append(cell)
        if ig.current is None:
            n = self.pick_next(ig)
            if n < 0:
                if ig.send:
                    ig.stall = "ingress credits"
                    self.count("rx stalled", ig.stall)
                return
            tlp = ig.send[n]
            del ig.send[n]
            ig.header[tlp.klass] -= 1
            ig.data[tlp.klass] -= tlp.data_credits
            ig.current = tlp
            ig.beat = 0
        tlp = ig.current
        if ig.beat % 2 == 0:
            if ig.used >= self.rev["fifo"]:
                ig.stall = "FIFO full, " + (ig.blocked or "?")
                self.count("rx stalled", ig.stall)
                return
            ig.used += 1
        ig.beat += 1
        if ig.beat % 2 == 0 or ig.beat == tlp.beats:
            ig.decode.append((t + 2, tlp.cells[(ig.beat - 1) // 2]))
        if ig.beat == tlp.beats:
            ig.current = None

    def head_cell(self, ig):
        t = self.cycle
        if not ig.fifo:
            return None
        cell = ig.fifo[0]
        if cell.head_since is None:
            cell.head_since = t
        if not cell.first:
            return cell
        if self.rev["admit_ahead"]:
            if t < cell.entered + 2:
                return None
        elif t < cell.head_since + 2:
            return None
        queue = (cell.tlp.egress, cell.tlp.klass)
        if self.rev["queue_gap"] and self.last_admit.get(queue, -9) >= t - 1:
            return None
        return cell

    # ONE CYCLE

    def step(self):
        t = self.cycle
        self.refill()
        for ig in self.ingress:
            self.rx(ig)
        for e in self.egress:
            for r in [r for r in e.returns if r[0] <= t]:
                e.returns.remove(r)
                e.header[r[1]] += r[2]
                e.data[r[1]] += r[3]
        for r in [r for r in self.releases if r[0] <= t]:
            self.releases.remove(r)
            self.ingress[r[1]].header[r[2]] += r[3]
            self.ingress[r[1]].data[r[2]] += r[4]
        self.booked.pop(t - 1, None)
        for r in [r for r in self.frees if r[0] <= t]:
            self.frees.remove(r)
            self.free[r[1]].add(r[2])

        # link slots, one per pair, scheduled from registers
        link_busy = set()
        slots = []
        self.slot_wait = {}
        for d in range(PORTS):
            ig = self.ingress[(self.rotation + d) % PORTS]
            for slot in ig.pending:
                if slot[0] > t:
                    self.slot_wait[id(slot[2])] = "entry waits a cycle in its slot"
                elif slot[1].pair in link_busy:
                    self.slot_wait[id(slot[2])] = "link write port taken"
                else:
                    link_busy.add(slot[1].pair)
                    slots.append((ig, slot))

        # write pairs, from registers: link-writing cells first, ingresses in rotating order
        wants = []
        for d in range(PORTS):
            ig = self.ingress[(self.rotation + d) % PORTS]
            ig.blocked = None
            cell = self.head_cell(ig)
            if cell is None:
                ig.blocked = "admission"
                continue
            if len(ig.pending) - sum(1 for slot in slots if slot[0] is ig) >= PENDING_SLOTS:
                ig.blocked = "link slots full"
                continue
            pred = self.coming_pred(cell) if self.rev["tail_wait"] else None
            if pred is not None and pred.written is None and any(
                    other is not ig and other.fifo and other.fifo[0] is pred for other in self.ingress):
                ig.blocked = "predecessor at another FIFO head"
                continue
            own = (self.rev["own_entry"] and cell.first) or bool(cell.named)
            wants.append((not own, d, ig, cell, own))
        wants.sort(key=lambda w: (w[0], w[1]))
        used_pairs = set()
        first_queues = set()
        writes = []
        for _, _, ig, cell, own in wants:
            queue = (cell.tlp.egress, cell.tlp.klass)
            if cell.first and queue in first_queues:
                ig.blocked = "first cell of the queue taken"
                continue
            pair = self.place(cell, own, used_pairs, link_busy)
            if pair is None:
                ig.blocked = "no write pair"
                continue
            used_pairs.add(pair)
            if own:
                link_busy.add(pair)
            if cell.first:
                first_queues.add(queue)
            writes.append((ig, cell, pair, own))

        # reads
        requests = [self.egress_requests(e) for e in self.egress]
        bank_read = {}
        link_read = {}
        granted = {}
        write_pairs = used_pairs if self.rev.get("write_first") else set()
        if self.rev["iterations"]:
            self.match_reads(requests, bank_read, link_read, granted, write_pairs)
        else:
            self.scan_reads(requests, bank_read, link_read, granted, write_pairs)
        for p in range(PORTS):
            for request in requests[p]:
                if granted.get(p) is request:
                    continue
                cell = request[2]
                other = bank_read.get(cell.bank) or link_read.get(cell.pair)
                if other is not None and other.tlp.egress != p:
                    cell.lost = "read lost to another egress"
                else:
                    cell.lost = "read lost to another read of the egress"

        # link writes give way to a read of the same row
        for ig, slot in slots:
            target = slot[1]
            read = link_read.get(target.pair)
            if read is not None and read.row == target.row:
                self.slot_wait[id(slot[2])] = "same row read"
                continue
            slot[2].link_cycle = t
            ig.pending.remove(slot)

        # cell writes take a bank that no read uses
        for ig, cell, pair, own in writes:
            banks = [b for b in self.pair_banks(pair) if b not in bank_read and self.free[b]]
            if not banks:
                ig.blocked = "bank of the write pair read"
                continue
            bank = max(banks, key=lambda b: len(self.free[b]))
            read = link_read.get(pair)
            if own and read is not None and min(self.free[bank]) == read.row:
                ig.blocked = "own entry row read"
                continue
            self.write_cell(ig, cell, pair, bank, own)

        for p, request in granted.items():
            self.granted(self.egress[p], request)
        for e in self.egress:
            self.egress_cycle(e)
        self.rotation = (self.rotation + 1) % PORTS
        self.cycle += 1

    # READ ARBITRATION

    def bank_free(self, cell, need, bank_read, link_read, write_pairs):
        if not self.rev["link_skip"]:
            return cell.pair not in link_read
        if cell.bank in bank_read or (need and cell.pair in link_read):
            return False
        return not (cell.pair in write_pairs and any(b in bank_read for b in self.pair_banks(cell.pair)))

    def grant(self, p, request, need, bank_read, link_read, granted):
        cell = request[2]
        bank_read[cell.bank] = cell
        if need:
            link_read[cell.pair] = cell
        cell.link_read = need
        granted[p] = request

    def scan_reads(self, requests, bank_read, link_read, granted, write_pairs):
        """One pass per rank and pair, egresses in rotating order."""
        for rank in range(4):
            for pair in range(self.pairs):
                for d in range(PORTS):
                    p = (self.rotation + d) % PORTS
                    if p in granted:
                        continue
                    for request in requests[p]:
                        cell = request[2]
                        if request[0] != rank or cell.pair != pair:
                            continue
                        need = self.needs_link(cell)
                        if not self.bank_free(cell, need, bank_read, link_read, write_pairs):
                            if not self.rev["link_skip"]:
                                break
                            continue
                        self.grant(p, request, need, bank_read, link_read, granted)
                        break

    def match_reads(self, requests, bank_read, link_read, granted, write_pairs):
        """Separable matching: every pair grants its best requests, at most one per bank and
        one link read, then every egress accepts its best grant. Requests rank by their rank,
        then by rotating egress order."""
        need = {id(r): self.needs_link(r[2]) for p in range(PORTS) for r in requests[p]}
        for _ in range(self.rev["iterations"]):
            offers = {}
            for pair in range(self.pairs):
                candidates = []
                for d in range(PORTS):
                    p = (self.rotation + d) % PORTS
                    if p in granted:
                        continue
                    for order, r in enumerate(requests[p]):
                        if r[2].pair == pair:
                            candidates.append(((r[0], d, order), p, r))
                candidates.sort(key=lambda c: c[0])
                banks = {b: c for b, c in bank_read.items() if b // 2 == pair}
                links = {pair: link_read[pair]} if pair in link_read else {}
                offered = set()
                for _, p, r in candidates:
                    if p in offered or not self.bank_free(r[2], need[id(r)], banks, links, write_pairs):
                        continue
                    banks[r[2].bank] = r[2]
                    if need[id(r)]:
                        links[pair] = r[2]
                    offered.add(p)
                    offers.setdefault(p, []).append(r)
            for p, offered in offers.items():
                best = min(offered, key=lambda r: (r[0], requests[p].index(r)))
                self.grant(p, best, need[id(best)], bank_read, link_read, granted)

    # PLACEMENT

    def place(self, cell, own, used_pairs, link_busy):
        avoid = set()
        if self.rev["spread"] and cell.index > 0:
            avoid.add(cell.tlp.cells[cell.index - 1].pair)
        booked = None
        if self.rev["book"]:
            e = self.egress[cell.tlp.egress]
            due = max(self.cycle + 3, e.next_read)
            booked = self.booked.setdefault(due, set())
        ranked = []
        for pair in range(self.pairs):
            if pair in used_pairs or (own and pair in link_busy):
                continue
            counts = [len(self.free[b]) for b in self.pair_banks(pair)]
            if max(counts) == 0:
                continue
            clash = booked is not None and pair in booked
            ranked.append((clash, pair in avoid, -max(counts), pair))
        if not ranked:
            return None
        pair = sorted(ranked)[0][-1]
        if booked is not None:
            booked.add(pair)
            e.next_read = max(self.cycle + 3, e.next_read) + self.beats_of(cell)
        return pair

    def write_cell(self, ig, cell, pair, bank, own):
        t = self.cycle
        tlp = cell.tlp
        queue = (tlp.egress, tlp.klass)
        row = min(self.free[bank])
        self.free[bank].discard(row)
        cell.pair, cell.bank, cell.row, cell.written = pair, bank, row, t
        ig.fifo.popleft()
        ig.used -= 1
        if cell.first:
            self.last_admit[queue] = t
            self.queue_tlps.setdefault(queue, []).append(tlp)
            self.egress[tlp.egress].waiting[tlp.klass].append((t + 2, tlp))
        pred = self.pred_of(queue, cell)
        if pred is None:
            cell.announce = t + 2
        else:
            cell.pred = pred
            pred.succ = cell
            if pred.written is None:
                pred.named.append(cell)
            else:
                ig.pending.append([t + 1, pred, cell])
        for named in cell.named:
            named.link_cycle = t

    def coming_pred(self, cell):
        """The predecessor that cell will have when it is written, None after reset."""
        queue = (cell.tlp.egress, cell.tlp.klass)
        tlps = self.queue_tlps.get(queue, [])
        if cell.index >= self.rev["chains"]:
            return cell.tlp.cells[cell.index - self.rev["chains"]]
        if cell.first:
            tail = [c for tlp in tlps[-self.rev["chains"]:] for c in tlp.cells]
            back = self.rev["chains"]
        else:
            position = next(n for n in range(len(tlps) - 1, -1, -1) if tlps[n] is cell.tlp)
            tail = [c for tlp in tlps[max(0, position - self.rev["chains"]):position] for c in tlp.cells]
            back = self.rev["chains"] - cell.index
        return tail[-back] if len(tail) >= back else None

    def pred_of(self, queue, cell):
        # The entry of a cell names the cell one (or with two chains, two) further along the
        # queue, which runs TLP by TLP in the order of their first cells.
        tlps = self.queue_tlps[queue]
        position = len(tlps) - 1
        while tlps[position] is not cell.tlp:
            position -= 1
        index = cell.index
        for _ in range(self.rev["chains"]):
            index -= 1
            if index < 0:
                position -= 1
                if position < 0:
                    return None
                index = len(tlps[position].cells) - 1
        pred = tlps[position].cells[index]
        if position > 8:
            del tlps[:position - 1]
        return pred

    # EGRESS

    def known(self, cell):
        """Cycle from which the egress may read cell, or None while its address is unknown."""
        if cell.written is None:
            return None
        if cell.announce is not None:
            return cell.announce
        pred = cell.pred
        if pred is None or pred.grant is None or cell.link_cycle is None:
            return None
        arrival = pred.grant + self.rev["chase"]
        if cell.link_cycle < pred.grant and pred.link_read:
            return arrival
        return max(arrival, cell.link_cycle + self.rev["broadcast"])

    def needs_link(self, cell):
        """Whether a read of cell must also read its link entry."""
        mode = self.rev["link_skip"]
        if not mode:
            return True
        named = cell.succ
        written = named is not None and named.link_cycle is not None and named.link_cycle < self.cycle
        learned = self.known(cell)
        held = written and learned is not None and named.link_cycle + self.rev["broadcast"] - 1 >= learned
        if mode == 2:
            return written
        if mode == 3:
            return not held
        pred = cell.pred
        from_entry = pred is not None and pred.grant is not None and cell.link_cycle is not None \
            and cell.link_cycle < pred.grant
        if from_entry and (pred.link_read or mode == 4):
            return not held
        return written and not held

    def egress_requests(self, e):
        t = self.cycle
        requests = []
        cont_rank, head_rank = 0, 1
        if self.rev["urgency"]:
            staged = sum(entry[1] for entry in e.staging) + 2 * len(e.flight)
            cont_rank = 0 if staged <= self.rev["urgency"] else 2
            head_rank = 1 if staged == 0 else 3
        elif self.rev.get("head_first"):
            head_rank = 0
        room = len(e.staging) + len(e.flight) < STAGE_CELLS
        if e.cont is not None and room:
            unread = [c for c in e.cont.cells if c.grant is None]
            for cell in unread[:self.rev.get("offer", self.rev["chains"])]:
                ready = self.known(cell)
                if ready is not None and ready <= t:
                    requests.append((cont_rank, "cont", cell))

        # The head that the pick is about to take has its next cells read in the pick cycle.
        done = e.cont is None or all(c.grant is not None and c.grant + 1 <= t for c in e.cont.cells)
        if done and room:
            for d in range(3):
                k = (e.pick_rr + d) % 3
                head = e.head[k]
                if head is None or head[1] > t or not self.may_pick(e, head[0]):
                    continue
                for cell in head[0].cells[1:1 + self.rev["chains"]]:
                    ready = self.known(cell)
                    if ready is not None and ready <= t:
                        requests.append((cont_rank, "early", cell))
                break

        # A full head is refilled in the cycle of its pick, so one-cell TLPs of one class can
        # leave every cycle. The read is dropped if the pick does not come.
        for d in range(3):
            k = (e.refill_rr + d) % 3
            if not e.waiting[k]:
                continue
            head = e.head[k]
            if head is not None and not (head[1] <= t and e.cont is None and self.may_pick(e, head[0])):
                continue
            announced, tlp = e.waiting[k][0]
            if announced > t:
                continue
            ready = self.known(tlp.cells[0])
            if ready is not None and ready <= t:
                requests.append((head_rank, k, tlp.cells[0]))
                break
        return requests

    def granted(self, e, request):
        t = self.cycle
        _, kind, cell = request
        cell.grant = t
        if kind == "early":
            e.early = cell
        elif kind == "cont":
            self.stage(e, cell)
        else:
            e.incoming = (kind, cell)

    def stage(self, e, cell):
        self.frees.append((self.cycle + 3, cell.bank, cell.row))
        e.flight.append((self.cycle + 2, cell))
        if all(c.grant is not None for c in e.cont.cells):
            self.release(e.cont)

    def release(self, tlp):
        self.releases.append((self.cycle + RELEASE_DELAY, tlp.src, tlp.klass, 1, tlp.data_credits))

    def egress_cycle(self, e):
        t = self.cycle
        for item in [f for f in e.flight if f[0] <= t]:
            e.flight.remove(item)
            e.staging.append([item[1], self.beats_of(item[1]), item[0] + 1])
        if e.cont is not None and all(c.grant is not None and c.grant + 1 <= t for c in e.cont.cells):
            e.cont = None

        # pick
        picks = e.picks
        if e.cont is None and len(e.staging) + len(e.flight) < STAGE_CELLS:
            for d in range(3):
                k = (e.pick_rr + d) % 3
                head = e.head[k]
                if head is None or head[1] > t:
                    continue
                tlp = head[0]
                if not self.may_pick(e, tlp):
                    continue
                e.header[k] -= 1
                e.data[k] -= tlp.data_credits
                e.head[k] = None
                e.pick_rr = (k + 1) % 3
                tlp.seq = e.picks
                e.picks += 1
                e.staging.append([tlp.cells[0], self.beats_of(tlp.cells[0]), t + 2])
                if len(tlp.cells) > 1:
                    e.cont = tlp
                break
        if self.reasons is not None:
            e.no_pick[t] = None if e.picks != picks else self.why_no_pick(e)
            e.no_pick.pop(t - 4, None)
        if e.early is not None:
            cell = e.early
            e.early = None
            if e.cont is cell.tlp:
                self.stage(e, cell)
            else:
                cell.grant = None

        if e.incoming is not None:
            k, cell = e.incoming
            e.incoming = None
            if e.head[k] is None:
                e.head[k] = [cell.tlp, t + 1]
                e.waiting[k].popleft()
                e.refill_rr = (k + 1) % 3
                self.frees.append((t + 2, cell.bank, cell.row))
                if len(cell.tlp.cells) == 1:
                    self.release(cell.tlp)
            else:
                cell.grant = None

        # tx, in cell order
        sent = False
        e.staging = deque(sorted(e.staging, key=lambda entry: (entry[0].tlp.seq, entry[0].index)))
        if e.staging:
            entry = e.staging[0]
            cell = entry[0]
            ready = entry[2] <= t and (cell.tlp.seq, cell.index) == e.expect
            if ready and cell.index == 0 and entry[1] == self.beats_of(cell) and len(cell.tlp.cells) > 1:
                second = cell.tlp.cells[1]
                ready = second.grant is not None and second.grant + 2 <= t
            if ready:
                sent = True
                entry[1] -= 1
                e.tx_beats += 1
                e.sending = True
                e.tx_tlp = cell.tlp
                if entry[1] == 0:
                    e.staging.popleft()
                    e.expect = (cell.tlp.seq + 1, 0) if cell.last else (cell.tlp.seq, cell.index + 1)
                    if cell.last:
                        e.sending = False
                        tlp = cell.tlp
                        e.returns.append((t + RETURN_DELAY, tlp.klass, 1, tlp.data_credits))
        counted = self.reasons is not None and e.port in self.counted
        if not sent and e.sending:
            e.idle_inside += 1
            e.gap += 1
            e.gap_max = max(e.gap_max, e.gap)
            if counted:
                self.count("tx idle inside a TLP", self.why_waiting(e, e.tx_tlp.cells[e.expect[1]]))
        elif not sent and counted:
            self.count("tx idle between TLPs", self.why_between(e))
        elif sent:
            e.gap = 0

    def may_pick(self, e, tlp):
        return e.header[tlp.klass] >= 1 and e.data[tlp.klass] >= tlp.data_credits \
            and len(e.staging) + len(e.flight) < STAGE_CELLS

    def beats_of(self, cell):
        if not cell.last:
            return 2
        return 2 - (cell.tlp.beats % 2 == 1) if cell.tlp.beats > 1 else 1

    def run(self, cycles):
        for _ in range(cycles):
            self.step()

    # LOST CYCLES

    def count(self, where, cause):
        if self.reasons is not None:
            self.reasons[f"{where}: {cause}"] += 1

    def why_waiting(self, e, cell):
        """Why cell is not yet in staging."""
        t = self.cycle
        if cell.written is None:
            ig = self.ingress[cell.tlp.src]
            if cell.entered is None:
                return "cell not in the FIFO, rx " + (ig.stall or "late")
            if ig.fifo and ig.fifo[0] is cell:
                return "cell not written, " + (ig.blocked or "?")
            return "cell not written, behind in the FIFO"
        if cell.grant is None:
            ready = self.known(cell)
            if ready is None:
                if cell.link_cycle is None:
                    cell.lost = "entry not written, " + self.slot_wait.get(id(cell), "owed by an unwritten cell")
                else:
                    cell.lost = "address not known, previous cell of its chain unread"
                return cell.lost
            if ready > t:
                cell.lost = "address not known, broadcast on its way"
                return cell.lost
            if len(e.staging) + len(e.flight) >= STAGE_CELLS:
                return "staging full"
            return cell.lost or "read not offered"
        return cell.lost or "read latency"

    def why_between(self, e):
        t = self.cycle
        staged = [entry for entry in e.staging if entry[0].tlp.seq == e.expect[0]]
        if not staged:
            return e.no_pick.get(t, "?")
        cell = staged[0][0]
        if cell.index == 0 and len(cell.tlp.cells) > 1:
            second = cell.tlp.cells[1]
            if second.grant is None or second.grant + 2 > t:
                return self.why_waiting(e, second)
        return e.no_pick.get(t - 2) or "read latency"

    def why_no_pick(self, e):
        t = self.cycle
        if e.cont is not None:
            rest = [c for c in e.cont.cells if c.grant is None]
            return self.why_waiting(e, rest[0]) if rest else "read latency"
        if len(e.staging) + len(e.flight) >= STAGE_CELLS:
            return "staging full"
        heads = [h for h in e.head if h is not None]
        if any(h[1] <= t for h in heads):
            return "credits"
        if heads:
            return self.why_waiting(e, heads[0][0].cells[0])
        waiting = [w[0] for w in e.waiting if w]
        if waiting:
            announced, tlp = min(waiting, key=lambda w: w[1].cells[0].written)
            if announced > t:
                return "head announced"
            return self.why_waiting(e, tlp.cells[0])
        for ig in self.ingress:
            for cell in list(ig.fifo) + [d[1] for d in ig.decode]:
                if cell.tlp.egress == e.port and cell.first:
                    return self.why_waiting(e, cell)
        return "no TLP offered"


# BENCH RUNS

def window(model, settle, length, ports, reasons):
    model.run(settle)
    if reasons:
        model.reasons = Counter()
        model.counted = set(ports)
    start = [e.tx_beats for e in model.egress]
    idle = [e.idle_inside for e in model.egress]
    for e in model.egress:
        e.gap_max = 0
    model.run(length)
    rates = {p: 100.0 * (model.egress[p].tx_beats - start[p]) / length for p in ports}
    inside = {p: model.egress[p].idle_inside - idle[p] for p in ports}
    beats = {p: model.egress[p].tx_beats - start[p] for p in ports}
    gaps = {p: model.egress[p].gap_max for p in ports}
    return rates, inside, beats, gaps


def run_workload(revision, banks, phase=0, reasons=False):
    model = Model(revision, banks, phase)
    model.generator = Generator("workload", 17, range(PORTS))
    model.run(400)
    rates, inside, beats, gaps = window(model, 0, 2000, range(PORTS), reasons)
    low = min(rates, key=rates.get)
    worst = max(range(PORTS), key=lambda p: inside[p] / max(beats[p], 1))
    return dict(rate=rates[low], port=low, rates=rates, idle=inside[worst], idle_port=worst,
                beats=beats[worst], gap=max(gaps.values()), reasons=model.reasons)


def run_size(revision, banks, size, phase=0, reasons=False):
    model = Model(revision, banks, phase)
    model.generator = Generator("permute", size, range(PORTS))
    rates, inside, beats, gaps = window(model, 200, 600, range(PORTS), reasons)
    return dict(rate=min(rates.values()), idle=max(inside.values()), gap=max(gaps.values()),
                reasons=model.reasons)


def run_smalltlp(revision, banks, size, phase=0, reasons=False):
    model = Model(revision, banks, phase)
    model.generator = Generator("single", size, [0])
    rates, _, _, gaps = window(model, 150, 500, [1], reasons)
    return dict(rate=rates[1], gap=gaps[1], reasons=model.reasons)


def run_bankstress(revision, banks, phase=0, reasons=False):
    model = Model(revision, banks, phase)
    for e in model.egress:
        e.header[POSTED] = 0
        e.data[POSTED] = 0
    model.generator = Generator("pairs", 17, range(PORTS))
    model.run(400)
    for e in model.egress:
        e.header[POSTED] += 32
        e.data[POSTED] += 255
    rates, inside, beats, gaps = window(model, 50, 1200, range(PORTS), reasons)
    over = [p for p in range(PORTS) if 100 * inside[p] >= beats[p]]
    return dict(rate=min(rates.values()), over=over, idle=inside, beats=beats, gap=max(gaps.values()),
                reasons=model.reasons)


def run_latency(revision, banks, beats, warm):
    """Cycles from beat 0 at rx to beat 0 at tx, uncontended, into an idle queue."""
    model = Model(revision, banks)
    ingress = model.ingress[0]
    egress = model.egress[1]
    if warm:
        ingress.send.extend(Tlp(0, 1, POSTED, 17, 16) for _ in range(3))
        model.run(150)
    tlp = Tlp(0, 1, POSTED, beats, beats - 1)
    ingress.send.append(tlp)
    start = None
    beats_before = egress.tx_beats
    for _ in range(100):
        model.step()
        if start is None and tlp not in ingress.send:
            start = model.cycle - 1
        if egress.tx_beats > beats_before and egress.tx_tlp is tlp:
            return model.cycle - 1 - start
    return None


def held_target(beats):
    cells = (beats + 1) // 2
    return 99.0 * min(1.0, 3.25 * beats / (6 * cells))


def show_reasons(result, count):
    for reason, cycles in result["reasons"].most_common(count):
        print(f"    {cycles:6d}  {reason}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--revision", default="B", choices=sorted(REVISIONS))
    parser.add_argument("--banks", type=int, nargs="+", default=[7, 8, 9])
    parser.add_argument("--set", nargs="*", default=[], help="override a scheme option, NAME=VALUE")
    parser.add_argument("--phase", type=int, default=0, help="start offset of ports and arbiters")
    parser.add_argument("--judge", action="store_true", help="exit 1 when a run misses its target")
    parser.add_argument("--reasons", type=int, default=0, metavar="N",
                        help="print the N most frequent causes of idle tx and stalled rx cycles")
    args = parser.parse_args()
    revision = dict(REVISIONS[args.revision])
    for item in args.set:
        name, value = item.split("=")
        revision[name] = int(value)
    phase = args.phase
    reasons = args.reasons > 0
    name = args.revision
    failed = False
    for warm in (False, True):
        cycles = [run_latency(revision, args.banks[0], size, warm) for size in (1, 2, 3, 17)]
        print(f"{name} latency {'after traffic' if warm else 'after reset'}: "
              f"{' / '.join(str(c) for c in cycles)} cycles for 1 / 2 / 3 / 17 beats")
    for banks in args.banks:
        work = run_workload(revision, banks, phase, reasons)
        print(f"{name} {banks} banks workload: lowest egress {work['rate']:.1f}% (port {work['port']}), "
              f"idle inside TLPs {work['idle']} against {work['beats']} beats on port {work['idle_port']}, "
              f"longest gap {work['gap']}")
        failed |= work["rate"] < 99.0 or 100 * work["idle"] >= work["beats"] or work["gap"] > 8
        if reasons:
            show_reasons(work, args.reasons)
        for size in (1, 2, 3, 17):
            result = run_size(revision, banks, size, phase, reasons)
            target = held_target(size)
            print(f"{name} {banks} banks sizes {size:2d} beats: {result['rate']:.1f}% "
                  f"(target {target:.1f}%), longest gap {result['gap']}")
            failed |= result["rate"] < target or result["gap"] > 8
            if reasons:
                show_reasons(result, args.reasons)
        for size in (1, 2):
            result = run_smalltlp(revision, banks, size, phase, reasons)
            print(f"{name} {banks} banks smalltlp {size} beat: {result['rate']:.1f}% "
                  f"(link rate {LINK_RATE[size]}%)")
            failed |= result["rate"] < LINK_RATE[size] or result["gap"] > 8
            if reasons:
                show_reasons(result, args.reasons)
        stress = run_bankstress(revision, banks, phase, reasons)
        print(f"{name} {banks} banks bankstress: lowest {stress['rate']:.1f}%, idle inside TLPs "
              f"{[stress['idle'][p] for p in range(PORTS)]}, over 1% on ports {stress['over']}, "
              f"longest gap {stress['gap']}")
        failed |= bool(stress["over"]) or stress["gap"] > 8
        if reasons:
            show_reasons(stress, args.reasons)
    return 1 if failed and args.judge else 0


if __name__ == "__main__":
    sys.exit(main())
