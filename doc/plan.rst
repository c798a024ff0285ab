=============================
swc_core design specification
=============================

swc_core is the whole switching fabric of a six-port PCIe Gen4 drive-shelf switch. Two x4 host
ports (0 and 3) and four x4 NVMe drive ports (1, 2, 4, 5) exchange TLPs through a 16 KB shared cell
buffer held in eight single-port 64 x 256 SRAM banks. A 256-bit pass-through between the upstream
PCS on the west and the non-transparent bridge on the east crosses the block. The block is one
flat level in ASAP7 at 850 MHz (1.176 ns) with 12 SRAM macros and full scan in 16 chains that
shift in four staggered groups. It was planned at about 52,000 standard cells, and trial synthesis
gives 201,460 (see Cell count).

The ports, header fields and registers as seen from outside are specified in the interface
document. This document covers how the core works, its budgets and its physical plan.

Data flow and units
===================

A TLP enters at one 128-bit beat per cycle. The ingress decodes its header, finds the egress port
and the class (posted, non-posted or completion) and packs the beats into 32-byte cells of two
beats. Every TLP starts a new cell, so a TLP of b beats takes ceil(b/2) cells. Cells are written
into the shared buffer and linked into one queue per egress port and class, 18 queues in all,
each held as two interleaved chains.
Each egress picks the next TLP among its three class heads under the PCIe ordering rules and the
link partner's credits, then streams its cells out at one beat per cycle. A TLP starts cut-through
as soon as its first cell is stored and the credits cover its whole length. The maximum payload is
512 bytes, so a TLP has at most 33 beats and 17 cells.

.. list-table::
   :header-rows: 1
   :widths: 18 8 10 64

   * - unit
     - count
     - scan group
     - job
   * - ``swc_ingress``
     - 6
     - by port: 0, 2, 2, 1, 3, 3 for ports 0 to 5
     - rx edge register, header decode, routing within the port's virtual switch, Unsupported
       Request completions, drops, cell FIFO of six cells, admission requests, credit release
       (``swc_ig_release``)
   * - ``swc_bridge_cfg``
     - 1
     - 1
     - six Type 1 bridge register sets, configuration completions, switch registers, drop counters
   * - ``swc_buffer_mgr``
     - 1
     - 0
     - free-cell map and pair ranking (``swc_bm_alloc``), read arbitration (``swc_bm_read_arb``),
       write placement (``swc_bm_place``), link writes (``swc_bm_link_write``), entry-written map
       (``swc_bm_next_map``), admission (``swc_bm_admit``), queue tails, stamps, deferred writes
   * - ``swc_write_xbar``
     - 1
     - none (no registers)
     - six ingress cell buses to the pair write ports
   * - ``swc_bank_pair``
     - 4
     - 0
     - two ``swc_bank_ram`` and one ``swc_link_ram``, a cell write port, a read port per bank, a
       link read port and a link write port
   * - ``swc_read_xbar``
     - 1
     - none (no registers)
     - bank read ports and link read ports to the six egress units
   * - ``swc_egress``
     - 6
     - by port: control 1, 1, 2, 3, 0, 0 and cell registers 1, 1, 2, 3, 2, 3 for ports 0 to 5
     - credit counters, class head registers, two chain pointers per class, read requests,
       ordering scheduler, six staging cells, free queue, tx register
   * - ``swc_passthru``
     - 2
     - by slice
     - two core-clock stages each way in 64-bit slices
   * - ``swc_clock_ctrl``
     - 1
     - none
     - clock mux, shift phase counter, group clock gates, reset synchronizer

SRAMs, clock gates, the clock mux and the reset synchronizer sit behind the wrappers
``swc_bank_ram``, ``swc_link_ram``, ``swc_clock_gate``, ``swc_clock_mux`` and
``swc_reset_sync``. Wide registers that load on an enable (cell FIFO slots, head and staging
cells, the tx beat) are clock-gated rather than muxed, because ASAP7 has no enable flop. Every
unit registers the synchronized reset once (``rst_q``) and resets its control registers
synchronously, so all units enter and leave reset on the same edge. Wide data registers have no
reset.

Shared buffer
=============

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 16 24 10 50

   * - memory
     - macro
     - count
     - contents
   * - cell bank
     - fakeram7_64x256, single port, 33.25 x 46.8 um
     - 8
     - 64 cells of 256 bits, beat 0 of the cell in bits [127:0] and beat 1 in [255:128]
   * - link memory
     - fakeregfile_64x64, one read and one masked write port, 8.36 x 28 um
     - 4
     - one 32-bit link entry per cell of the pair's two banks

``NUM_BANKS`` is 8 (see Bank count). Bank b sits in pair b/2 as half b%2, and ``NUM_PAIRS`` is
(NUM_BANKS+1)/2. With 7 or 9 banks the last pair holds a single bank and serves one read per
cycle. A cell address is {bank[3:0], row[5:0]}, 10 bits. Bank 2p keeps its link entries in bits
[31:0] of link memory p and bank 2p+1 in bits [63:32], written through the mask.

The buffer holds 64 x NUM_BANKS cells: 448, 512 or 576 for 7, 8 or 9 banks. The RTL builds with
7 or 9 banks as well. With 9 banks it meets every rate target. With 7 banks it misses full rate,
against the requirement that it hold from 7 to 9 banks: the sustained workload gets 94.0% of port
rate, above the buffer model's 92.7% but under the 99% target, and 10 of the 33 TLP sizes stay
under their targets (see Bank count).

The macro timing views are typical-only (218 ps clock to output, 50 ps setup and 50 ps hold on
every input), so every figure in this document that rests on them is an estimate. We derate the
macro arcs by 10%.

Queues and link entries
-----------------------

Each queue is two interleaved chains. Queue order runs TLP by TLP in the order of their first-cell
writes, and the link entry of cell k of a queue names cell k+2 of the same queue, across TLP
boundaries. An entry also carries the info of the cell it names, so a first cell needs no entry of
its own and every cell costs exactly one link write, into its predecessor two places before it.
The first two cells of a queue after reset, in queue order, have no predecessor and are announced
on ``chain_new`` instead.

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - bits
     - field
     - meaning
   * - [9:0]
     - next
     - cell k+2 of the queue (the named cell)
   * - [12:10]
     - src
     - named cell is a first cell: ingress port of its TLP
   * - [13]
     - replaced
     - named cell is a first cell: a completion written in place of a request (configuration or
       UR)
   * - [14]
     - replaced_data
     - named cell is a first cell: the replaced request carried data
   * - [15]
     - first
     - the named cell is the first cell of a TLP
   * - [31:16]
     - stamp
     - named cell is the first cell of a non-posted or completion TLP: posted TLPs whose first
       cell was written to the same egress in earlier cycles, modulo 2^16

Bits [31:10] are the info of the named cell and are zero when it is not a first cell. The entry has
no last-cell or beat flags. The egress takes the TLP's cell count and the beats of its last cell
from the length field of the header in the first cell.

Pair resources and the same-row rule
------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 26 18 56

   * - resource of pair p
     - per cycle
     - taken by
   * - bank 2p, bank 2p+1
     - one access each
     - one cell read, or the cell write of the pair, or a cell deferred from the previous cycle
   * - link memory read port
     - one row
     - the one cell read of the pair that needs its entry
   * - link memory write port
     - one row, one masked half
     - a link write from a slot, or the own entry of a cell placed in the pair in this cycle or
       in the previous one
   * - write crossbar port
     - one cell
     - the cell write of the pair

A pair therefore does two reads, or one read and one write, or one write, in its banks. A row of
the link memory holds the entries of both banks of the pair. A read and a write of the same link
row in one cycle is never issued, because the register file gives no defined read data for it
even when the written half is masked. Link reads have priority. A link write whose row equals the
link-read row of its pair waits a cycle, and a read that takes no entry never blocks a link write.
The one exception is a late own entry (see Link writes), whose row is withheld from the link reads
of its pair. The link memory model returns unknown data and flags an error if the rule is ever
broken.

The write crossbar joins the six ingress cell buses to the pair write ports with a decoded select,
one ingress per pair. The read crossbar joins the bank read ports (8 with 8 banks) and the link
read ports to the six egresses. Each pair keeps a copy of its write data for one cycle, from which
a deferred cell is written.

Access budget and rate held
---------------------------

With four pairs the buffer takes at most four cell writes, four link writes and eight cell reads
per cycle, and at most four of the reads take a link entry. Take one beat per cycle on all six
ports and TLPs of b beats, each with n = ceil(b/2) cells. Such traffic needs 6n/b cell writes per
cycle, as many reads and as many link writes. Odd sizes waste half a cell.

The buffer is planned to sustain 3.25 cell writes per cycle (81% of the write ports). The rest
covers writes that find no usable bank in their pair. Each port must then hold
min(1, 3.25 b / (6n)) beats per cycle, which is the target below. This is full rate for every even
size and for every odd size from 13 beats. The four write ports cap each port at 4b / (6n) beats
per cycle, above the target at every size. The Gen4 x4 link delivers at most 63 Gb/s, or 9.26
bytes per core cycle. A TLP costs at least its header (12 bytes), its payload and 8 bytes of
framing (STP token and LCRC), and the link rate below is the rate of the smallest TLP that occupies
b beats at the pins.

The ``sizes`` run measures the rate held. Every port carries one size (1, 2, 3 and 17 beats in
turn) at one beat per cycle: posted TLPs, an ID-routed message for 1 beat and memory writes
otherwise, with ingress 0 to 5 feeding egress 1, 2, 0, 4, 5 and 3. Every egress must reach 99% of
the target over the measured window. The RTL figures below come from the testbench run of the
RTL (``make sim``), and the model's from the cycle model (see Bank count).

.. list-table::
   :header-rows: 1
   :widths: 8 8 14 14 14 14 14 14

   * - beats b
     - cells n
     - cell writes per cycle at full rate
     - target per port (beats per cycle)
     - Gen4 x4 link rate (beats per cycle)
     - write cap (beats per cycle)
     - ``sizes`` run, lowest port, RTL (% of port rate)
     - model, 8 banks (% of port rate)
   * - 1
     - 1
     - 6.00
     - 0.54
     - 0.46
     - 0.67
     - 57.3
     - 56.7
   * - 2
     - 1
     - 3.00
     - 1.00
     - 0.77
     - 1.33
     - 99.5
     - 99.5
   * - 3
     - 2
     - 4.00
     - 0.81
     - 0.69
     - 1.00
     - 86.3
     - 82.0
   * - 4
     - 2
     - 3.00
     - 1.00
     - 0.66
     - 1.33
     -
     -
   * - 5
     - 3
     - 3.60
     - 0.90
     - 0.64
     - 1.11
     -
     -
   * - 17
     - 9
     - 3.18
     - 1.00
     - 0.60
     - 1.26
     - 99.3
     - 99.5
   * - 33
     - 17
     - 3.09
     - 1.00
     - 0.59
     - 1.29
     -
     -

Every measured size meets its target. The short sizes are held by the writes, since six ingresses
share four write ports, and by cells read just behind their writer, whose successors are known only
from the broadcast. The margin is small at 17 beats (0.3 points).

The drive-shelf mix (256-byte writes and completions of 17 beats with the 1-beat reads that go
with them) needs about 3.23 cells per cycle at full rate, within the 3.25 planned. The sustained
workload (``workload`` run) offers one beat per cycle on every ingress, spread so that every
egress is offered one beat per cycle, with 256-byte memory writes, 256-byte completions and
1-beat memory reads and ample credits. Each host sends in turn a 256-byte write and a 256-byte
read to its first drive, then the same to its second. Each drive sends in turn a 256-byte
completion to its host, a 256-byte write to the other drive, a 256-byte write to its host and a
256-byte write to the other drive. The same traffic is the functional power workload. The
addresses, the memory or prefetchable window and the relaxed-ordering bit of each TLP are drawn
from a seed (``+draw=N``, draw 1 by default). The window runs 16,000 cycles from 3,000 cycles
after the traffic starts, by which time the queues have filled. Every egress must carry at least
99% of port rate over it, and the run prints ``port_rate_pct``, the lowest egress port's beats per
cycle in percent. The RTL gives 99.7 at every draw from 1 to 6, at a drive port each time, with up
to 4 idle cycles inside TLPs at one port (``make sim`` at draw 1, and ``make bench-banks`` with
``BANK_PLUSARGS=+draw=N`` at the others). The six draws give the same figures. The margin moves by
a few tenths with changes that move reads or writes by a cycle.

Link writes
-----------

When cell c of queue q is written, its entry goes into its predecessor p, the cell two places
before c in queue order.

* For cell k of a TLP with k at least 2, p is cell k-2 of the same TLP, written earlier by the
  same ingress.
* For cell 0 or 1 of a TLP, p is the second-to-last or the last cell of the queue before the TLP.
  With one-cell TLPs this may be a cell of the TLP before the previous one.

A TLP is open at its ingress from the write of its first cell to the write of its last. An ingress
has at most one open TLP, because its FIFO is in order, but one queue can hold open TLPs of several
ingresses. A cell not yet written is therefore held as an open reference, the ingress and tail 0
(the second-to-last cell of its open TLP) or tail 1 (the last cell). The reference turns into the
cell's address in the cycle that ingress writes the cell. The buffer manager keeps this state:

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - state
     - per
     - contents
   * - last two cells
     - queue
     - the second-to-last and the last cell in queue order, each an address, an open reference,
       or none while the queue has had fewer cells since reset
   * - predecessor
     - ingress
     - the predecessor of the next cell of its open TLP, an address or an open reference. A first
       cell takes the queue's second-to-last cell instead and loads this with the queue's last.
   * - last cell
     - ingress
     - the last cell the ingress wrote, the predecessor of the cell after next
   * - remaining
     - ingress
     - cells of its open TLP still to be written, from the cell count of the first cell
   * - successor 0, successor 1
     - ingress
     - address and info of a later cell whose entry tail 0 or tail 1 of the open TLP owes
   * - two link slots
     - ingress
     - p, c, the info of c and the slot's age

The entry is written in one of two ways.

* Slot. If p is written, the entry (p, c and the info of c) goes into a link slot of the ingress
  that wrote c, and is written into p's pair at least one cycle after c. Each ingress has two
  slots. Any waiting slot holds the link write port of its pair. One slot per pair is scheduled
  per cycle from registers, ingresses in rotating order and the older slot of an ingress first. A
  slot whose row is read in its pair in that cycle stays for another cycle. An ingress writes a
  cell only when one of its slots is empty at the start of the cycle.
* Hand-off. If p is one of the last two cells of a TLP open at another ingress and is not yet
  written, the address and info of c go into that ingress's successor register (successor 0
  for its TLP's second-to-last cell, successor 1 for its last cell). The entry is then
  written as the own entry of p, in p's own pair, in the cycle p is placed. An open TLP owes at
  most two entries, because only its last two cells can be predecessors of a later TLP. Only the
  cell placed in the cycle fills a successor register. A first cell that waits behind the first
  cell picked for its queue names the same p, and it takes the queue's new last cells as its
  predecessors once that cell is written.

A slot that has waited four cycles is aged. One aged slot per pair is picked from registers, in
the same order, and in the next cycle it goes and holds the link read port of its pair, so that
no read of the pair that needs its entry is granted. A read repeated every cycle on the same row
therefore cannot hold a slot off.

The row of an own entry must not wait for the read grants, so it is the ready row of a bank
chosen ahead of them: a bank of the pair with a free row that no read request of the cycle names,
else the one with more free rows. The cell takes that bank when no read uses it. If the cell takes
the other bank or is deferred, or the pair's link memory reads that row, the entry is written in
the next cycle into its cell's row, as a late own entry, from registers. A late own entry holds its
pair's link write port ahead of the slots, aged ones included. A write into the chosen bank's free
row that its cell did not take does no harm, because the map below does not mark that row.

A cell whose predecessor is unwritten and at the head of another ingress FIFO waits, so that the
choice between slot and hand-off is always made from registers. A cell placed in the current
cycle gets its bank and row late in the cycle, so held references to it keep its pair and a fresh
flag and take its address from the pair in the next cycle.

The entry-written map holds one bit per cell. It is set at the end of the cycle in which a slot
writes the cell's entry, or for an own entry at the end of the cycle in which its cell is placed,
also when the entry follows in the next cycle. It is cleared when the cell is freed. It gives
``rd_next_valid``, looked up at the registered row of every link read, and ``lw_named_written``,
looked up for the cell named by every link write. A named cell whose entry a scheduled slot of
another pair writes in the same cycle also counts as written, even when the same-row rule holds
that slot back, which at worst costs its egress a link read.

Every link write of cycle L is broadcast to all six egresses in cycle L+1 from registers in the
buffer manager, an own entry in the cycle after its cell is placed, on ``lw_valid``, ``lw_cell``
(p), ``lw_next`` (c), ``lw_info`` (bits [31:10] of the entry) and ``lw_named_written`` per pair.

Cell placement
--------------

Placement keeps the writes of one cycle in distinct pairs, after the memory assignment of the
sliding-window switch ("Switch Architecture for Efficient Transfer of High-Volume Data in
Distributed Computing Environment", Section III.A, the Temp array). Each cell's pair is matched
before the read grants, and its bank is settled after them among the banks of the pair that no
read uses.

``swc_bm_alloc`` keeps the free map and, outside it, one ready row per bank. A cell written into
the bank takes its ready row, in the cycle of the write or, for a deferred cell, in the cycle it
was placed. At the end of that cycle the bank takes as its new ready row the lowest row of the free
map as the map stood at the start of the cycle, and removes it from the map. The search runs from
the map registers alone, so the late write only selects between the old and the new row. A row
freed in the same cycle enters the map at that edge and is not a candidate until the next cycle.
A bank whose map is empty holds no ready row, takes no cell and looks again in every cycle. A cell
freed by an egress enters the map at the end of the cycle after the free, since the manager
registers the free, and can be taken as a ready row in the cycle after that.

The allocator also counts the free cells of every bank, its ready row included, from the frees and
from the writes of the previous cycle. It ranks the pairs by the free count of their better bank,
ties going to the lower pair, and registers the ranking and the better bank of each pair. The
ranking that placement uses therefore leaves out the writes of the two cycles before.

The pair of every FIFO head cell is matched from registers and the head fields. A head cell takes
part when admission allows it and one of its ingress's slots is empty.

* Cells that write their own entry (hand-off) go first and take only pairs whose link write port
  no slot and no late own entry holds. The other cells follow. Within each group the ingresses
  take turns in rotating order.
* Below 8 banks an ingress whose cell could go in a cycle but got no pair comes first within its
  group in the next cycle, and the rotating order holds among such ingresses and among the
  others. At 7 banks fewer pairs than head cells are free in most cycles, and with the rotating
  order alone one ingress could fall behind the others for hundreds of cycles. The order is
  registered, as the rotating order is.
* Below 8 banks the own-entry cells go first only as far as there are pairs whose link write port
  is free. The others among them go after the cells without an own entry. They would otherwise
  meet link-busy pairs that they cannot take, and those pairs would stay unused while cells
  without an own entry wait. At 7 banks this keeps the two-bank pairs from standing idle in 2 to
  4% of the cycles, where the writes are the limit.
* Pairs with a ready row come in two groups, those whose link write port is free first, each
  group in rank order. A pair that writes a deferred cell takes no cell.
* With 7 or 9 banks the last pair holds a single bank. While the pair ranks last it takes no cell
  in a cycle in which read requests name that bank, one request at 9 banks and two at 7, because
  such a cell is mostly deferred and holds the fullest bank from the next cycle's reads. At 7 banks
  the writes are the limit, and with a single request the bank is read in only about half of the
  cycles, so the pair keeps taking cells then. When the pair ranks higher it takes cells as the
  others do.
* The cell of rank s takes the pair of rank s. When the cell of rank s or s+1 would take the pair
  of its TLP's previous cell, the two cells trade pairs (or the cell of rank s takes the next pair
  if no cell has it), provided neither then lands on its previous pair and no own-entry cell on a
  pair whose link write port is held. Trades go from the lowest rank up and never overlap.
* The predecessor wait and the rule of one first cell per queue, the first in placement order, are
  applied after the match and leave the matched pair unused for the cycle.

The match pops the FIFO head and moves the link state, the queue tails, admission and the
announcements on, whatever the read grants do. After the grants the cell takes a bank of its pair
that no read uses and that has a free row, the one with more free rows if both qualify (the lower
bank on a tie), or for a cell with an own entry the bank chosen for that entry. If neither
qualifies the cell is deferred. It is written in the next cycle into the bank with more free rows
(for an own-entry cell the chosen bank), from the pair's copy of its write data, and that bank is
withheld from the reads of that cycle and the pair from placement. A deferred cell is announced as
if it were written at once. Its first read still follows the deferred write, because the
announcement arrives in the cycle of that write and a read request is registered from it.

Reads
-----

Every egress presents up to three read requests per cycle, each with its address and a need-link
bit. Bits 0 and 1 carry the next two unread cells of the TLP being read, or of the head about to be
picked (bit 0 the older in queue order), and bit 2 a head refill (see Requests). The egress also
presents two state bits from which every request gets a rank.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - rank
     - requests
   * - 0
     - bits 0 and 1 of an egress with ``rd_urgent`` set (four beats or fewer staged at the
       start of the cycle)
   * - 1
     - bit 2 of an egress with ``rd_dry`` set (at the start of the previous cycle nothing
       staged, or six beats or fewer with the committed TLP read whole, and the refill not one
       read ahead of a head that waits for credits alone)
   * - 2
     - bits 0 and 1 of other egresses
   * - 3
     - bit 2 of other egresses

The grants of a cycle come from two grant-accept iterations, both in the cycle of the requests.

1. Grant. Each pair walks the requests to its two banks from egresses that have no grant yet, in
   order of rank, then of the rotating egress order, then of request bit. It offers a request
   when its bank is neither granted nor offered yet, its egress has no other offer from this pair,
   and, if the request needs the link memory, the link read port of the pair is neither granted
   nor offered yet.
2. Accept. Each egress accepts its offer of lowest request bit, which is also its offer of lowest
   rank. The accepted requests are granted and take their bank and, if needed, their link read
   port.

The second iteration repeats both steps for egresses without a grant and the resources still
free. An egress gets at most one grant per cycle. The rotating order starts one egress later in
every cycle. A grant in cycle n reads the bank (and the link memory if needed) at the edge that
ends cycle n, and the cell reaches the egress in cycle n+1. The cell writes of the cycle then
settle their banks.

A request takes no part in the matching when it names the cell of a grant of the previous cycle,
which the egress does not yet know of and marks on ``rd_same``, or when it reads a bank that
writes a deferred cell. A request that needs the link memory also takes no part when an aged slot
holds its pair's link read port, or when a late own entry writes its row. All of these come from
registers, so the matching starts from registers. Of the grants, only that of bit 2 goes to the
egress in the grant cycle (``rd_refill_gnt``). The rest follows on ``rd_valid`` and ``rd_which``.

Queue tails and frees
---------------------

An egress frees a cell when it holds both the cell's data and the cell's own entry, from a link
read with ``rd_next_valid`` set, from an entry held off the broadcast, or from the broadcast that
resolves an awaiting pointer. No link write can then land in a cell that has been given out again.
Because an entry names the cell two places on, the last two cells of every queue stay allocated
until the next two cells of the queue are written and their entries broadcast. Such a cell has
been read and its credits released, and an AWAIT pointer holds it. A class holds two of them only
while both of its pointers await, and at most one otherwise. Admission sets aside one cell per
queue and one more per class whose pointers both await, which covers them all, 36 at most. After
reset every queue is empty and every cell is free.

Internal interfaces
-------------------

Signals are per ingress or per egress unless marked per pair or per class. Cycle n is the cycle of
the cell placement, the read grant or the link write. A deferred cell is written in cycle n+1. A
signal valid in cycle n+1 comes from a register loaded at the edge that ends cycle n.

Ingress to buffer manager:

.. list-table::
   :header-rows: 1
   :widths: 24 8 12 56

   * - signal
     - bits
     - direction
     - meaning and timing
   * - ``wcell_valid``, ``wcell_first``, ``wcell_last``
     - 1, 1, 1
     - to manager
     - the FIFO head holds a complete cell, from registers
   * - ``wcell_egress``, ``wcell_class``, ``wcell_cells``
     - 3, 2, 5
     - to manager
     - head fields. The manager takes the cell count of an open TLP from its first cell.
   * - ``wcell_replaced``, ``wcell_replaced_data``
     - 1, 1
     - to manager
     - head fields of a first cell
   * - ``wcell_data``
     - 256
     - to write crossbar
     - the head cell
   * - ``wcell_pop``
     - 1
     - to ingress
     - the head cell is placed in this cycle, from the match, before the read grants. The cell's
       data stay in the slot until the edge, and the bank pair keeps a copy for a deferred write.
   * - ``adm_valid``
     - 1
     - to manager
     - a first cell is in its FIFO slot for the first cycle, from the slot registers
   * - ``adm_egress``, ``adm_class``, ``adm_cells``, ``adm_replaced``
     - 3, 2, 5, 1
     - to manager
     - its egress, class, cell count and whether a completion replaced the request, with
       ``adm_valid``

Buffer manager and egress:

.. list-table::
   :header-rows: 1
   :widths: 24 8 12 56

   * - signal
     - bits
     - direction
     - meaning and timing
   * - ``tlp_new``
     - 3
     - to egress
     - per class, a first cell of this egress was placed in cycle n, valid in cycle n+1. The
       egress counts the posted ones for the ordering check.
   * - ``chain_new``, ``chain_new_addr``, ``chain_new_info``
     - 3, 3 x 10, 3 x 22
     - to egress
     - per class, one of the first two cells of the queue since reset was placed in cycle n, valid
       in cycle n+1, with its address and info (first, src, replaced, replaced_data, stamp)
   * - ``rd_req``, ``rd_addr``, ``rd_link_need``
     - 3, 3 x 10, 3
     - to manager
     - request bits 0, 1 (class being read) and 2 (head refill), their addresses and whether each
       read must also read the link entry, from registers in cycle n
   * - ``rd_same``
     - 3 x 2
     - to manager
     - per request bit, the bit of the previous cycle plus one that named the same cell (0 for
       none), from registers. The manager holds such a request back when that bit was granted.
   * - ``rd_urgent``, ``rd_dry``
     - 1, 1
     - to manager
     - rank state (see Reads), from registers
   * - ``tail_pairs``
     - 2
     - to manager
     - classes whose two pointers both await their entries, from registers
   * - ``rd_refill_gnt``
     - 1
     - to egress
     - request bit 2 was granted in cycle n, late in cycle n
   * - ``rd_valid``, ``rd_which``
     - 1, 2
     - to egress
     - a request was granted in cycle n and which bit, valid in cycle n+1
   * - ``rd_data``, ``rd_link``
     - 256, 32
     - to egress
     - the cell and its link entry, with ``rd_valid``. The entry is meaningful only when the
       request needed it.
   * - ``rd_next_valid``
     - 1
     - to egress
     - the entry was written before cycle n, with ``rd_valid`` (0 for a read without the link)
   * - ``lw_valid``, ``lw_cell``, ``lw_next``
     - 1, 10, 10 per pair
     - to egress
     - link write of cycle n into the entry of ``lw_cell``, naming ``lw_next``, valid in cycle
       n+1. For an own entry n is the cycle its cell is placed.
   * - ``lw_info``, ``lw_named_written``
     - 22, 1 per pair
     - to egress
     - bits [31:10] of that entry, and whether the entry of ``lw_next`` counts as written (see
       Link writes), with ``lw_valid``
   * - ``free_valid``, ``free_addr``
     - 1, 10
     - to manager
     - a cell freed by the egress, one per cycle
   * - ``done_*``
     -
     - to manager
     - every cell of a TLP has been read, for the admission counts and the credit release

The read crossbar select is a bank number per egress. The manager drives per bank a read enable
and row and a write enable and row, and per pair a link read enable, row and half, a link write
enable, row, half and data, a deferred-write select and the decoded write crossbar select.

Corner cases
------------

* Queue empty after reset. The first two cells of a queue in queue order have no predecessor.
  The manager announces each on ``chain_new`` of its class, and the class's two pointers take
  them in turn. The first cell's entry is written only after later cells, but the second cell can
  write its own entry by hand-off in the cycle it is placed, so each load takes need from the
  lanes of its own cycle (see Chain pointers). From the third cell on, every cell is named by an
  entry.
* A queue that drains later is not empty in this sense. Its last two cells stay allocated, both
  pointers of the class await their entries, and the next TLP's first two cells reach the egress
  on the broadcast of those entries.
* Successor hand-off. If the first or second cell of a TLP Y is placed while its predecessor, one
  of the last two cells of an open TLP X at another ingress, is not written, the entry waits in
  X's successor register and is written with that cell. A TLP of one cell can owe its entry to
  the cell after next, so both successor registers can be filled by different TLPs.
* A TLP of one cell. Its cell is first and last. The cells named by consecutive one-cell TLPs of a
  class alternate between the two chains, so one-cell TLPs of one class can leave every cycle.
* Ordering stamp. The manager computes the stamp when the first cell is placed and carries it with
  the cell's other info in the slot or successor register, into the entry that names the cell,
  and on ``lw_info`` or ``chain_new_info``. The egress holds it in the pointer and then in the
  head register.
* A granted read that is dropped (an early read whose pick does not come, or a head refill whose
  head is not picked) does not move its pointer. A link entry read with it is not kept, so the
  repeated read needs the link read port again.
* A deferred cell. Its pair takes no cell in the next cycle and its bank serves no read. If its own
  entry has not gone yet, the entry follows in the same cycle. Nothing else waits for it, since
  its place in the queues, the link state and admission moved on when it was placed.
* A late own entry. It holds its pair's link write port for a cycle, so slots of that pair wait
  and placement gives the pair no own-entry cell.

Two known limitations of the design remain. Neither is covered by a testbench run.

* A cell that writes its own entry (hand-off) has no progress bound. It takes only a pair whose
  link write port no slot and no late own entry holds, and unlike a slot it does not age. While
  waiting slots of the other ingresses hold the link write port of every pair with a ready row,
  the cell stays at its FIFO head and its ingress stops, and so does every egress that waits for
  the entry it carries. No bound on that wait has been worked out.
* Admission room comes back before the cells. A TLP stops counting in admission at its done
  event, once every cell has been read. Its cells return to the free map only after the egress
  holds their entries and they have passed its free queue (eight entries, one leaving per cycle)
  and the manager's free register. For some cycles admission can therefore count more free cells
  than the free map and the ready rows hold. A TLP admitted then, a non-posted or completion TLP
  within its pool included, can find no pair with a ready row and wait at its FIFO head until
  cells return. No cell is lost, but the pools do not guarantee that such a TLP never waits.

Bank count
----------

``model/buffer_cycle.py`` is a cycle model of the buffer and the egress with the testbench's
traffic for ``workload``, ``sizes``, ``smalltlp`` (streams) and ``bankstress``, and a latency run.
``make buffer-model`` prints every run at 7, 8 and 9 banks. It requires 8 banks to meet every
target and the model of revision B (see Earlier revisions) to miss, so that a judgement that passes
everything is caught. The model differs from the RTL in these points: cells are freed a fixed three
cycles after their read, the egress credit and ordering checks are reduced to credits, a slot is
not aged, a write that finds no bank stays at its FIFO head where the RTL defers it, and placement
takes every wanting cell in turn where the RTL matches cells and pairs by rank. The model also
lets the single bank of the last pair take cells as any pair does. ``--phase`` shifts the start of
every port and arbiter. Figures are in % of port rate. The RTL columns give the testbench runs of
the RTL, at 8 banks from ``make sim``, and at 7 and 9 banks from the same runs with the core built
at that bank count (``make bench-banks BANK_COUNTS="7 9"``, with ``BANK_RUNS`` naming the runs that
it does not make by default).

.. list-table::
   :header-rows: 1
   :widths: 28 12 16 24 20

   * - run
     - RTL, 8 banks
     - RTL, 7 / 9 banks
     - model, 7 / 8 / 9 banks
     - model, 8 banks, lowest of phases 0 to 5
   * - ``workload`` lowest egress (target 99)
     - 99.7
     - 94.0 / 99.9
     - 92.7 / 99.8 / 99.8
     - 99.5
   * - ``workload`` idle inside TLPs over the window, worst port (below 1%)
     - 0.03
     - 1.4 / 0
     - 3.0 / 0.10 / 0.05
     - 0.20
   * - ``sizes`` 1 beat (target 53.6)
     - 57.3
     - 51.3 / 62.1
     - 50.7 / 56.7 / 59.0
     - 55.7
   * - ``sizes`` 2 beats (target 99)
     - 99.5
     - 99.1 / 99.8
     - 99.7 / 99.5 / 99.7
     - 99.5
   * - ``sizes`` 3 beats (target 80.4)
     - 86.3
     - 77.1 / 94.5
     - 76.0 / 82.0 / 85.3
     - 82.0
   * - ``sizes`` 17 beats (target 99)
     - 99.3
     - 99.1 / 99.6
     - 95.8 / 99.5 / 99.5
     - 99.3
   * - ``smalltlp`` 1-beat and 2-beat streams (link rate 46 and 77)
     - 100, 100
     - 100, 100 at both
     - 100, 100 at each count
     - 100, 100
   * - ``bankstress`` ports over 1% idle
     - none (lowest 99.5)
     - none (lowest 97.5) / none (lowest 99.9)
     - none / none / none
     - none
   * - longest gap inside a TLP, any run (bound 8 cycles)
     - 4
     - 12 / 2
     - 13 / 2 / 1
     - 3
   * - latency after reset, 1 / 2 / 3 / 17 beats (cycles, bound 13)
     - 10 / 11 / 11 / 11
     - 10 / 11 / 11 / 11 at both
     - 9 / 10 / 10 / 10 at 8 banks
     -

We keep 8 banks. With 8 banks every target of the model is met at every start phase, and the RTL
meets every target of the testbench. The RTL does better than the model on the short sizes (57.3
against 56.7 for 1 beat, 86.3 against 82.0 for 3 beats), because a cell that finds no bank is
deferred by a cycle instead of waiting at its FIFO head for a new match. With 9 banks the RTL meets
every target at every size, at the area of a fifth pair. With 7 banks it misses full rate, and the
bank count is not free from 7 to 9 as planned:

* 10 of the 33 sizes of the ``banks`` run stay under their targets: every odd size from 1 to 17
  beats, and 23 beats. They range from 51.8% against 53.6 at 1 beat and 77.3 against 80.4 at 3
  beats to 98.6 against 99.0 at 23 beats. The ``sizes`` run, which measures 600 cycles of each
  size straight after the previous size without a drain, leaves 1 and 3 beats under their targets
  and meets them at 2 and 17 beats.
* ``workload`` misses its rate at every draw: draws 1 to 6 give 94.0 to 94.2%, and draws 1 and 4
  have gaps of 12 and 9 cycles inside a TLP.
* The ``mixes`` run gives 94.0% on the workload mix at draws 2 and 3, above the buffer model's
  92.7%, and 95.2 and 95.4% on the write mix, with gaps of at most 8 cycles inside a TLP whose rx
  had none, so it passes. Draws 4 to 6 give 94.1 to 94.3% on the workload mix and 95.2 to 95.6% on
  the write mix, with gaps of 9 cycles, over the bound of 8, at draw 4 of both mixes and draw 5 of
  the write mix.
* ``bankstress``, ``smalltlp`` and ``latency`` pass.

The writes limit 7 banks. A pair whose two banks are both read defers its cell and takes no cell
in the next cycle, so the four write ports carry about 3.06 cells per cycle on the workload, under
the 3.23 that it needs at full rate. Placement shares the cells evenly among the ingresses, and a
host needs 10 cells for 18 beats against a drive's 9 for 17, so the host ingresses run at about 93%
against 95 to 96% for the drives. The drive egresses, which take half of their beats from a host,
stay lowest at 94.0 to 94.4%. The gaps over the bound at 7 banks come from reads that need the
link port of a two-bank pair while a link slot holds it, not from the single bank.

The table below gives every size from 1 to 33 beats on the RTL, from the testbench's ``banks``
run (``make bench-banks BANK_COUNTS="7 8 9"``), which sends the traffic of the ``sizes`` run one
size after another. Each size is measured over 800 cycles after 200 cycles of warm-up, and the
buffer drains between sizes. The rate is the lowest egress in % of port rate, the target is 99%
of min(1, 3.25b / (6n)) rounded down to a tenth, and the gap is the longest idle run on tx inside
a TLP whose rx had none, over the stream and its drain, in cycles. Over its window of 16,000
cycles after 3,000 of warm-up, ``workload`` gives 94.0, 99.7 and 99.9% at draw 1 with longest
gaps of 12, 3 and 1 cycles at 7, 8 and 9 banks.

=====  ======  =======  ===  =======  ===  =======  ===
beats  target  7 banks  gap  8 banks  gap  9 banks  gap
=====  ======  =======  ===  =======  ===  =======  ===
1      53.6    51.8     0    57.7     0    63.0     0
2      99.0    99.5     0    99.8     0    99.8     0
3      80.4    77.3     0    84.6     0    92.2     0
4      99.0    99.3     0    99.7     0    99.7     0
5      89.3    85.7     2    96.3     1    99.7     0
6      99.0    99.6     2    99.3     1    99.8     0
7      93.8    90.1     2    99.3     1    99.8     0
8      99.0    99.6     1    99.6     1    100.0    0
9      96.5    93.8     5    99.3     3    99.8     1
10     99.0    99.3     1    99.7     0    99.7     0
11     98.3    95.1     3    99.6     1    99.7     0
12     99.0    99.7     1    99.7     1    99.8     0
13     99.0    95.6     3    99.7     1    99.7     1
14     99.0    99.6     1    99.7     3    99.7     0
15     99.0    96.7     3    99.5     0    99.7     2
16     99.0    99.7     2    99.6     1    99.7     0
17     99.0    96.8     3    99.6     1    99.7     0
18     99.0    99.7     1    99.7     2    99.6     1
19     99.0    99.1     1    99.7     1    99.8     1
20     99.0    99.2     2    99.8     1    99.7     0
21     99.0    99.3     1    99.6     1    99.7     0
22     99.0    99.7     1    99.7     0    99.8     0
23     99.0    98.6     3    99.7     1    99.7     0
24     99.0    99.3     2    99.5     1    99.6     1
25     99.0    99.5     4    99.7     2    99.8     0
26     99.0    99.6     2    99.8     2    99.8     1
27     99.0    99.5     2    99.7     2    99.6     1
28     99.0    99.8     1    99.7     0    99.8     0
29     99.0    99.5     2    99.5     1    99.8     0
30     99.0    99.3     2    99.8     1    99.8     1
31     99.0    99.5     2    99.6     1    99.8     1
32     99.0    99.6     2    99.7     0    99.7     0
33     99.0    99.3     2    99.5     1    99.8     0
=====  ======  =======  ===  =======  ===  =======  ===

Each choice of the design was weighed in the model at 8 banks by undoing it alone (phase 0 / lowest
of six phases):

.. list-table::
   :header-rows: 1
   :widths: 36 12 12 12 12 16

   * - scheme
     - ``workload``
     - ``sizes`` 1
     - ``sizes`` 3
     - ``sizes`` 17
     - ``bankstress`` ports over 1%, phases with any
   * - the design
     - 99.8 / 99.5
     - 56.7 / 55.7
     - 82.0 / 82.0
     - 99.5 / 99.3
     - 0, none
   * - one grant-accept iteration
     - 96.4 / 95.3
     - 56.7 / 55.7
     - 84.5 / 82.3
     - 99.7 / 99.2
     - 6, 6 of 6
   * - one read per pair
     - 98.5 / 97.5
     - 52.0 / 50.7
     - 73.8 / 73.8
     - 98.2 / 97.8
     - 0, none
   * - a pair with a write serves one read
     - 98.7 / 98.4
     - 51.3 / 49.0
     - 77.0 / 76.0
     - 99.7 / 99.0
     - 0, none
   * - a cell named by a held entry always reads the link
     - 99.5 / 99.2
     - 52.7 / 52.5
     - 81.3 / 80.5
     - 98.3 / 98.3
     - 0, none
   * - head refills ranked with the continuations
     - 99.5 / 99.3
     - 56.2 / 54.5
     - 84.5 / 82.8
     - 99.7 / 99.3
     - 0, none
   * - three cells offered per continuation
     - 99.5 / 99.2
     - 56.7 / 55.7
     - 82.0 / 82.0
     - 99.2 / 99.2
     - 0, none
   * - eight-cell FIFO
     - 99.5 / 99.5
     - 56.7 / 55.7
     - 80.2 / 80.2
     - 99.5 / 99.3
     - 0, none
   * - four-cell FIFO
     - 98.5 / 98.5
     - 56.3 / 56.3
     - 84.5 / 83.0
     - 99.5 / 99.3
     - 0, none
   * - pairs booked for read cycles ahead
     - 99.6 / 99.3
     - 56.7 / 55.7
     - 82.8 / 82.8
     - 99.5 / 99.5
     - 0, none

``make buffer-model`` with ``--reasons N`` shows why cycles are lost. At 8 banks, idle tx cycles
(all six ports over the measured window) and stalled rx cycles count as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - cause
     - ``workload``
     - ``sizes`` 1
     - ``sizes`` 3
     - ``sizes`` 17
     - ``bankstress``
   * - tx idle, read lost to another egress
     - 3
     - 767
     - 74
     - 4
     - 34
   * - tx idle, next address not yet known (entry unwritten or on the broadcast)
     - 7
     - 587
     - 180
     - 3
     - 0
   * - tx idle, read latency (pick to first beat, chain of first cells)
     - 12
     - 165
     - 255
     - 1
     - 60
   * - rx stalled, write found no pair
     - 5
     - 790
     - 221
     - 0
     - 65
   * - rx stalled, both banks of the write pair read
     - 4
     - 293
     - 200
     - 0
     - 32
   * - rx stalled, link slots full
     - 1
     - 432
     - 80
     - 0
     - 10

Earlier revisions
-----------------

Revision A of this design fixed each cell's bank one cell ahead, against a write-slot table of
the pairs claimed for each write cycle, gave writes priority over reads, and kept one reserve cell
per queue so that every link entry could be written complete with its cell. A written-cell map
guarded reads that overtook their ingress. A cycle model of the buffer showed that this reached
only about 68% of port rate per egress with 17-beat TLPs on all six ports (61% with 7 banks),
because a read lost to a write in its bank in about 40% of cycles while a pair serves one read per
cycle.

Revision B chose the bank at write time among the banks that no read uses, with reads first, six
staging cells per egress and a four-cell ingress FIFO. Each link entry named the next cell of its
queue and was written late from a pending slot, and every first cell wrote an entry of its own as
well. Its RTL, frozen and laid out through run R7, missed every rate on the bench: ``workload``
91.1%, ``sizes`` 27.5, 55.3, 55 and 93.6% for 1, 2, 3 and 17 beats, ``smalltlp`` 32.4% and 65%,
``bankstress`` over 1% idle on four ports, and a gap of 9 cycles inside a TLP. The causes were
these.

* The second link write of every first cell capped 1- to 3-beat TLPs at 4b / (6(n+1)) beats per
  cycle, below both the target and the Gen4 x4 link rate.
* A pair served one read per cycle, so reads of different egresses collided on it, which held
  17-beat TLPs and ``workload`` below target.
* A one-cell head learned its successor only from the broadcast of a late next, written at least a
  cycle after the successor's cell, so a class read close behind its writer sent about one TLP
  every three cycles.
* Admission judged a first cell one cycle after it reached the FIFO head, so a TLP of n cells held
  the head for n + 2 cycles.

Revision C, the design above, writes one entry per cell, gives each egress two known next cells
per class, reads each bank on its own, ranks reads by the beats their egress has staged and admits
a first cell when it enters the FIFO. The next field read names a cell needed two cells later, so
the egress pointers are registers and the chase from link memory output to read address no
longer has to close in one cycle.

Admission, credit pools and dynamic thresholds
----------------------------------------------

Ingress flow control toward each link partner uses PCIe credits, which the core releases on
``pN_rel_*`` as the TLPs leave the buffer. Each port has a pool of cells for non-posted TLPs and
one for completions, set by registers to cover the credits that its link layer advertises
(defaults 6 and 24 cells). A non-posted or completion TLP is admitted while its port's pool has
room for its cells. A request replaced by a completion is judged against the non-posted pool of
its ingress. Since the link partner stays within the advertised credits, such a TLP is never
refused. It can still wait briefly for a free row (see Corner cases).

A pool covers h header credits and d data credits when it holds at least h + floor(d/2) cells,
because a TLP with k data credits has 1 + k beats and therefore ceil((1+k)/2) cells. A TLP with at
most one data credit takes one cell, so a non-posted pool needs only h cells when no request
carries more than 4 DW, which holds for every non-posted type except AtomicOps. The defaults fit
6 non-posted header credits with any data credits under that condition, and 8 completion header
credits with 32 data credits.

Posted TLPs share the rest of the buffer by dynamic thresholds, after Choudhury and Hahne
("Dynamic Queue Length Thresholds for Shared-Memory Packet Switches"). Let

   free_shared = 64 x NUM_BANKS - 18 - held_pairs - sum over ports of max(np_pool, np_used) - sum
   over ports of max(cpl_pool, cpl_used) - posted cells in use.

The 18 cells and held_pairs, the sum of ``tail_pairs`` over the egresses, cover the queue tails
(see Queue tails and frees). The manager registers the sum, and free_shared itself is registered.
A fixed 36 would refuse both TLPs of the two-TLP case of the ``threshold`` run, which leaves room
for exactly one 17-cell TLP with 18 tail cells set aside.

A posted TLP of n cells to queue q is admitted when n <= free_shared and either
len(q) + n <= alpha x free_shared or q is empty. The first term matters for alpha above 1: two
posted requests judged in one cycle could otherwise each pass the alpha term against room for
only one (a counterexample of the message model, covered by the ``threshold`` run). Alpha is a
power of two from 1/4 to 4 (default 1), compared exactly. The cells of a TLP count as used from
admission until the egress has read every cell of it, so an admitted TLP always finishes. A posted
TLP that is refused waits in its ingress FIFO (and the TLPs behind it wait too), which PCIe allows.

* In the first cycle a first cell is in its ingress FIFO slot, the ingress asserts ``adm_valid``
  with the cell's egress, class, cell count and ``adm_replaced``, driven from the slot registers.
  The buffer manager registers the request into an admission queue of that ingress, six entries
  deep.
* Every cycle the manager judges the oldest undecided request of each ingress, from registers,
  and registers the decision. A refused request is judged again in the next cycle, and the
  requests behind it wait.
* A first cell at the FIFO head is written only when its request is admitted. The earliest write
  is therefore two cycles after it entered the FIFO. Other cells need no admission.
* An admission enters the registered counts (len(q), pool use and posted cells in use, and so
  free_shared) only at the end of the cycle after its decision. The decisions of that cycle add
  it themselves: len(q), the emptiness of q and the pool use include the cells admitted in the
  previous cycle, and the posted room is taken less those cells (P below). A queue may therefore
  admit a TLP in every cycle.
* At most one TLP per queue is admitted per cycle. Among requests to one queue only the one
  nearest the round-robin pointer is judged, and the others wait for the next cycle.
* The posted request nearest the round-robin pointer is judged against free_shared - P, where P
  is the posted cells admitted in the previous cycle. Every other posted request of n cells is
  judged against free_shared - P - W + n, where W sums the posted requests of the cycle at every
  ingress, its own and the nearest one included. Both the test n <= room and the alpha test use
  this room. A request other than the nearest is therefore admitted only if every posted request
  of the cycle fits together, so the decisions of one cycle never admit more posted cells than
  the room holds. The pointer moves past the nearest request when it is admitted and stays on it
  otherwise.

With the defaults and 8 banks, free_shared is 494 - 180 = 314 cells when the buffer is empty. At
alpha = 1/4 one queue may then hold 78 posted cells, more than a maximum-size TLP of 17.

Credit release
--------------

* A forwarded TLP releases one header credit and ceil(length/4) data credits of its class when the
  egress has read every cell of it. The release does not wait for the free of its last cells,
  which are held until two later cells of its queue are written.
* A dropped TLP releases its own credits when its last beat is discarded at the ingress.
* A request replaced by a completion (configuration request or Unsupported Request) keeps its
  non-posted credits until the egress has read its completion's cell. It then releases one
  non-posted header credit and one data credit if it carried data. Data credits beyond one (a
  compare-and-swap AtomicOp) are released when the request's last beat is discarded.

Releases accumulate per class at the ingress and leave on ``pN_rel_*``, one class per cycle.

Egress
======

Head registers and staging cells
--------------------------------

Each egress keeps, per class, the first cell of the class's next TLP in a head register, together
with the info (src, replaced flags and stamp) of the pointer that named it. A returned credit can
then start a waiting TLP two cycles later. A TLP is picked when its head register is full, its
credits cover one header credit and ceil(length/4) data credits, and the ordering rules allow it.
Among eligible classes the pick is round robin. The pick takes the credits from the counters and
moves the head cell into the staging cells, six cells that hold only cells of TLPs the scheduler
has committed to send. The TLP's cell count and the beats of its last cell come from the header
length. Its other cells are read into staging as room allows, and tx streams beats from the
staging front.

Cell k of the committed TLP goes to slot (base + k) mod 6, where base is the slot of its first
cell, so a cell read out of order waits in its slot and tx streams beats in cell order. A
following TLP is never read ahead into staging. A blocked read request therefore cannot hold
staging room that a posted TLP needs to pass it. The next TLP is picked once every cell of the
committed TLP has been read into staging or is arriving, and the slot of its first cell is free.
Beat 0 of a TLP of several cells stays in staging until its second cell is staged or arriving, so
that a late read idles tx between TLPs rather than inside one.

Chain pointers
--------------

Each class follows its queue with two chain pointers, one per interleaved chain. The pointers of
the class being sent also serve its continuation, so an egress has six pointers and no separate
continuation pointer. Every pointer is a register and carries the place of its cell in the queue,
which decides the older of the two pointers, the staging slot of a cell and whether a cell belongs
to the committed TLP. A class learns of its TLPs only through its pointers, from the first flag of
the info.

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - pointer field
     - bits
     - meaning
   * - state
     - 2
     - EMPTY, KNOWN or AWAIT
   * - addr
     - 10
     - KNOWN: the next cell of this chain to read. AWAIT: the last cell read on this chain, whose
       entry is awaited.
   * - info
     - 22
     - KNOWN: first, src, replaced, replaced_data and stamp of the cell at addr
   * - need
     - 1
     - KNOWN: a read of addr must also read its link entry
   * - held
     - 1
     - KNOWN: the entry of addr was caught on the broadcast
   * - held_next, held_info
     - 10, 22
     - that entry
   * - held_named_written
     - 1
     - the entry of held_next is already written
   * - place
     - 6
     - place of the cell in its queue, modulo 64. It is c for the pointer of chain c after reset,
       and every move adds two.

Of two pointers, the older is the one whose place is behind the other's by 1 to 31, modulo 64,
which holds while the two places are less than 32 apart.

* EMPTY after reset. The first ``chain_new`` of the class loads the pointer of chain 0, the second
  the pointer of chain 1, each KNOWN with ``chain_new_addr`` and ``chain_new_info``. Need is set
  when a lane of the same cycle shows the entry of ``chain_new_addr``, and clear otherwise. The
  second cell of a queue can write its own entry by hand-off in the cycle it is placed, and that
  entry is broadcast in the cycle of ``chain_new``, before the pointer can watch for it. An entry
  is never written before its cell, and one written with its cell is on a lane in the cycle of
  ``chain_new``, so the compare finds every entry that the pointer would otherwise miss.
* A granted read of a KNOWN pointer's cell moves the pointer at the end of cycle n+1, where n is
  the grant cycle, so the named cell can be requested from cycle n+2:

  * with the link read and ``rd_next_valid`` set, to the next field and info of ``rd_link``, with
    need set,
  * without the link read and with held set, to held_next and held_info, with need equal to
    held_named_written, or set when a lane of the same cycle shows the entry of held_next,
  * else, when a lane of the same cycle shows the entry of the cell, to ``lw_next`` and
    ``lw_info`` at once, with need equal to ``lw_named_written``,
  * otherwise to AWAIT on the cell read.

* An AWAIT pointer loads from a broadcast lane whose ``lw_cell`` equals addr, at the end of the
  cycle in which ``lw_valid`` is seen, so the named cell can be requested in the next cycle. It
  takes ``lw_next`` and ``lw_info``, with need equal to ``lw_named_written``.
* A KNOWN pointer watches the broadcast for its own cell. When a lane shows ``lw_cell`` equal to
  addr, it sets held, takes ``lw_next``, ``lw_info`` and ``lw_named_written`` into the held
  fields and clears need. While held is set, a lane with ``lw_cell`` equal to held_next sets
  held_named_written.

These rules keep need exact. A pointer loaded from the read data assumes the entry of its cell
written and clears need only when it catches that entry. A pointer loaded from the broadcast or
from a held entry knows from ``lw_named_written`` (and the second compare) whether the entry of
its cell was written before it could watch for it, and catches every later write. A read that
skips the link memory therefore always finds the entry of its cell either held or not yet
written. A pointer loaded from ``chain_new`` knows the same from the lane compare of its load
cycle. The broadcast enters each egress without a register, and each pointer compares its addr
and held_next with every lane, and each class compares ``chain_new_addr`` with every lane.

Requests
--------

The requests are registered at the end of each cycle from the pointers, heads and staging as they
will stand in the next cycle.

* Bits 0 and 1. While a committed TLP has unread cells, they carry its next two unread cells in
  queue order, from the two pointers of its class, when KNOWN. While no TLP is being read, they
  carry cells 1 and 2 of the head that may be picked in the next cycle (the early read). An early
  read is kept if its head is picked in the grant cycle, or in the arrival cycle when no pick came
  in the grant cycle. Otherwise it is dropped and its pointer does not move. In the cycle after the
  refill of an empty head is granted, bit 0 reads that head's second cell, so that it arrives when
  the head can first be picked.
* Bit 2. A head refill, for a class whose head register is empty, or full and likely to be picked
  in the next cycle while no TLP is being read. It reads the class's next first cell. This may
  come before the last cells of the TLP being read, because the cell goes to the head register
  and not to staging. Classes take turns in round robin. The refill takes the earlier of the
  class's pointers when that one names a first cell. It takes the later pointer, when that one
  names a first cell, only if the earlier pointer is KNOWN on a cell that is not a first cell and
  every cell of the earlier pointer's chain between the two is known not to be one. This is known
  in three cases:

  * the later pointer is one place after the earlier one,
  * it is three places after it, and the earlier pointer's held entry names no first cell,
  * it names the cell right after the committed TLP of its class, and the earlier pointer names a
    cell of that TLP after its first.

  When the refill of a cycle is granted, the next cycle asks for the class's following first
  cell, so that one-cell TLPs of a class can leave one per cycle. It is read from the other
  pointer of the class, when that one names a first cell one place after the granted cell, or
  three places after it with the granted pointer's held entry naming no first cell. A refill is
  also read ahead of a head that waits for credits alone on an egress with nothing staged, and
  such a refill does not set ``rd_dry``. A refill that arrives while its class's head is full and
  not picked, or out of queue order, is dropped and its pointer does not move. It is in queue
  order when the other pointer of its class is later, or when one of the three cases holds in the
  arrival cycle. In the third case the arrival does not need the other pointer KNOWN, because the
  committed TLP's length alone shows that its cells are not first cells.
* ``rd_link_need`` of each bit is the need of its pointer. ``rd_urgent`` is set while four beats
  or fewer are staged at the start of the cycle, and ``rd_dry`` while none were at the start of
  the previous one, or six or fewer with every cell of the committed TLP read. A refill granted
  then reaches tx four cycles later, about when the last staged beats leave.
* A request that names the cell granted in the previous cycle is marked on ``rd_same``, because
  the egress learns of that grant only when the cell arrives.
* A bit for cell k of the committed TLP is asserted only while the staging slot of cell k is free.

The requests are formed for every class at once, from each pointer's place compared with every
base that the next cycle may use (the committed TLP, the head, the head picked now), with and
without the pointer's move. The arrival, the pick and the class only select among the results.

Frees and done
--------------

A cell is freed when the egress holds its data and its own entry (see Queue tails and frees). For a
cell read with its link entry and ``rd_next_valid`` set, or read while its entry was held or shown
on a lane, that is one cycle after the arrival. Otherwise the free waits until the broadcast
resolves the AWAIT pointer. Frees pass through a free queue of eight entries, fed by the arrival
and by the six pointers, and leave one per cycle. The two chains can deliver the cells of a TLP out
of order, so the egress counts down the cells still to arrive from the cell count at the pick. The
done event (``done_*``) and the credit release follow the arrival that ends the count, not the
free of any cell.

tx_valid may drop inside a TLP when a read waits for its address or loses its bank to another
egress. With rx free of gaps, idle cycles inside TLPs must stay below 1% of the beats sent on
every port. For a TLP whose own rx beats came without a gap, no single gap inside it on tx may
exceed 8 cycles. The ``bankstress`` run fills the buffer from
every ingress while no egress may send, then releases every egress in one cycle.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``bankstress``
     - target
     - RTL (``make sim``)
   * - lowest egress rate
     - no bound
     - 99.5%
   * - idle cycles inside TLPs
     - below 1% of beats on every port
     - below 1% on every port
   * - longest gap inside a TLP, any run
     - 8 cycles
     - 4 cycles

Ordering
--------

One queue per class keeps each class in order. Across classes we apply the rules of the PCI
Express Base Specification, Section 2.4 (Transaction Ordering), by TLP type:

* A posted TLP may pass any non-posted or completion TLP, and only waits for one that has
  already been picked.
* A memory read, I/O read or configuration read request never passes an older posted TLP,
  whatever its attributes.
* A completion with RO set may pass an older posted TLP. A non-posted request, with data or
  not, never passes one, because PCIe allows that only under ID-based ordering, which the switch
  does not take.
* Completions and non-posted requests may pass each other in either direction.
* IDO is carried but not used. It only permits passing, so ignoring it is always correct.

"Older" is counted per egress by the order in which first cells are written. Each non-posted and
completion first cell carries a stamp, the count of posted TLPs written earlier to its egress. The
egress counts the posted TLPs announced to it on ``tlp_new`` and those announced but not yet
picked. A non-posted or completion head without a pass right waits while fewer posted TLPs were
announced after its stamp than are still pending. Both counts stay within the posted TLPs held in
the buffer, so the compare never wraps, however many posted TLPs pass a blocked head. The check is
registered from the counts and the head of the next cycle. TLPs from one ingress keep their
arrival order, because the cell FIFO is in order. TLPs from different ingresses have no defined
order among themselves. All traffic classes share one virtual channel.

Credits to start and back-to-back TLPs
--------------------------------------

A credit beat on ``pN_cr_*`` is registered at edge n. The pick at edge n+1 already counts it and
moves the head cell to staging, and beat 0 is in the tx register at edge n+2. So a returned credit
starts a waiting TLP two cycles after it is presented, provided the TLP's head register was full
and tx was idle. The credit counters, the pick, the head registers, the staging cells and the tx
register are one unit (``swc_egress``) placed as one block, with no register between the pick and
the tx register. The tx register drives the pins directly, and the port's output budget covers the
route. While no TLP is being read, cells 1 and 2 of the head most likely to be picked are read
early, so the two cycles also hold for TLPs of several cells. The ``latency`` run measures
``credit_start_cycles`` at 2 for every class.

Back-to-back TLPs of one class must leave no idle cycle on tx when their cells and credits allow.
The ``smalltlp`` run sends back-to-back TLPs of one class on one port. The RTL holds 100% of
port rate for 1-beat and for 2-beat TLPs (``make sim``), because consecutive
one-cell TLPs of a class alternate between the two chains and a granted refill is followed by the
refill of the class's next first cell in the next cycle.

Routing and virtual switches
============================

Each port has a PCI-to-PCI bridge register set. The two hosts each own a virtual switch. Drive
ports 1, 2, 4 and 5 belong to a host by the drive ownership register, by default drives 1 and 2
to host 0 and drives 4 and 5 to host 3. Every lookup is limited to the ingress port's own virtual
switch. When several drives match, the lowest port number wins.

Host ingress h:

* Memory requests (MRd, MWr, MRdLk, AtomicOps) and address-routed messages go to the drive whose
  memory window (32-bit addresses, or 64-bit addresses with a zero upper half) or prefetchable
  window (64-bit) contains the address.
* Completions and ID-routed messages go to the drive whose bus range [secondary, subordinate]
  contains the target bus.
* Type 0 configuration requests go to the host's own upstream bridge. A function number other
  than 0 gets an Unsupported Request.
* Type 1 configuration requests to bus secondary_h (the internal bus) go to the downstream bridge
  whose device number equals its port number (1, 2, 4, 5), if that drive belongs to host h and the
  function is 0. Otherwise they get an Unsupported Request.
* Other Type 1 configuration requests go to the drive whose bus range contains the bus, converted
  to Type 0 (type 00101 to 00100) when the bus equals that drive's secondary bus and the device is
  0. With another device on that bus the drive's bridge answers Unsupported Request, because a
  downstream port that does not forward ARI has only device 0 on its link (PCI Express Base
  Specification, 7.3.1).
* Anything else, and anything that matches no drive, is unmatched. An unmatched non-posted
  request (including every I/O request, since the bridges have no I/O window) gets an Unsupported
  Request completion back to port h. An unmatched posted TLP or completion is dropped and counted.

Drive ingress d, in the virtual switch of host h:

* A memory request or address-routed message inside the window of another drive of the same
  virtual switch goes to that drive, and an ID-routed TLP inside another drive's bus range goes to
  that drive.
* Configuration requests get an Unsupported Request completion back to port d.
* Everything else goes to host h, including TLPs that match the drive's own window or range.

Configuration requests for the bridges are answered by ``swc_bridge_cfg``. The answer is written
into the buffer by the same ingress, for its own egress, in the cell that the request would have
used (a replaced TLP). A host ingress closes rx after a configuration request's last beat until the
completion is in its cell FIFO, so one request per host is outstanding. Each bridge captures the
bus and device numbers of the configuration writes that it completes, and every completion that it
generates carries them as completer ID, with function 0. The interface document gives the fields
of each generated completion.

An Unsupported Request completion takes its byte count, lower address and completer ID from
registers loaded at header decode, beside the window compares, so that the cell FIFO write sees
only a select between the beat and the completion header.

Routing registers are read at header decode. A TLP routed before a register write keeps its
route, and a TLP decoded after it uses the new value.

Latency budget
==============

Edge 0 is the core_clk edge at which beat 0 of a TLP transfers at the rx pins. The table gives
the uncontended path of a 1-beat TLP into a queue that is empty since reset, to an idle egress with
credits.

.. list-table::
   :header-rows: 1
   :widths: 8 20 72

   * - edge
     - unit
     - step
   * - 0
     - ingress
     - beat 0 in the rx edge register
   * - 1
     - ingress
     - header decoded, window and bus compares registered
   * - 2
     - ingress
     - route resolved, the cell in its FIFO slot and valid at the FIFO head
   * - 3
     - buffer manager
     - admission request registered from ``adm_valid``
   * - 4
     - buffer manager
     - admission decision registered
   * - 5
     - buffer manager, bank pair
     - cell written, FIFO pops, ``tlp_new`` and ``chain_new`` registered
   * - 6
     - egress
     - chain pointer and head refill request registered
   * - 7
     - buffer manager, bank pair
     - head refill granted, bank read
   * - 8
     - egress
     - cell in the class head register
   * - 9
     - egress
     - pick registered, head cell in staging
   * - 10
     - egress
     - beat 0 in the tx register, tx_valid and tx_sop at the pins

A 2-beat TLP completes its cell one edge later and takes 11 cycles. A TLP of several cells reads
its second cell early behind the head refill, so that beat 0 need not wait for it. The ``latency``
run prints the worst case as ``cut_through_cycles`` and the credit path as
``credit_start_cycles``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ``latency`` run
     - beats
     - RTL (cycles)
     - limit (cycles)
   * - cut-through, one cell
     - 1
     - 10
     - 13
   * - cut-through, one cell
     - 2
     - 11
     - 13
   * - cut-through, several cells
     - 3, 17, 33
     - 11
     - 13
   * - cut-through, several cells
     - 5
     - 12
     - 13
   * - credit to start, every class
     -
     - 2
     - 2

The RTL figures come from the testbench run of the RTL (``make sim``). The ``latency`` run
measures queues used for the first time since reset. A queue that has carried traffic learns its
next first cell from the broadcast of an entry rather than from ``chain_new``, which costs one
cycle more in the cycle model (10, 11, 11 and 11 cycles for 1, 2, 3 and 17 beats against 9, 10, 10
and 10 after reset). No run measures that
case in the RTL, and at 5 beats it would reach the limit of 13.

Reset
=====

``core_rst_n`` is the only reset. Its assertion is asynchronous at the synchronizer
(``swc_reset_sync``), and its release passes two core_clk flops. Every unit registers the
synchronized reset once and resets synchronously.

When core_rst_n falls, rx_ready of every port is low from the next core_clk edge. Every unit is
in reset from the second edge. tx_valid and rel_valid are then low, and returned credits are
ignored. A reset discards everything in flight, with no completion for requests that were inside
the core:

* every queue, the cell FIFOs, admission queues, head registers, staging cells, chain pointers and
  free queues, and the link slots and successor registers
* the free map, which restarts with every cell free, and the entry-written map, which restarts
  clear
* egress credit counters, which restart at zero
* release accumulators, so unreleased credits are lost
* pool and threshold use counts, posted stamps and the egress posted counts
* bridge registers, switch registers and drop counters, which return to their reset values

Bank and link memory contents are not cleared. After reset an egress reads only cells announced on
``chain_new`` or named by an entry, and it uses an entry only when the entry-written map or the
broadcast shows that it was written since reset. The pass-through has no reset. It keeps forwarding
during and after a reset of the core.

Let edge R1 be the first core_clk edge at which core_rst_n is sampled high. rx_ready rises after
edge R3 and the units leave reset at edge R4, the first edge at which a transfer can be taken.
A credit beat is counted from edge R4, and one presented earlier is lost. rx_ready is low
throughout, so no port accepts a transfer while the logic behind it is in reset. The link layer
must therefore return its partner's initial credits only after it has seen rx_ready high. While
test_mode is high the synchronizer output is forced inactive, so core_rst_n has no effect in the
test modes. core_rst_n must stay low for at least two core_clk edges, with core_clk running. The
``reset`` run asserts core_rst_n in mid-traffic, checks an access in the first cycle after
release, and passes.

Clocks, modes and scan groups
=============================

``core_clk`` and ``test_clk`` meet at ``swc_clock_mux``, selected by test_mode. The mux output
feeds four group clock gates. A group gate is enabled while scan_en is low, or while the shift
phase counter equals its group. The phase counter (two flops on the ungated mux output) is cleared
while scan_en is low and counts while it is high. Group 0 therefore shifts on the first test-clock
edge after scan_en rises, group 1 on the second, and so on. In capture all four gates are open
and every register takes the same test-clock edge.

.. list-table::
   :header-rows: 1
   :widths: 12 20 40 28

   * - mode
     - case analysis
     - clocks
     - port budgets
   * - func
     - test_mode 0, scan_en 0
     - core_clk 1.176 ns, setup uncertainty 35 ps
     - pN 500 ps and pt 620 ps, in and out
   * - shift
     - test_mode 1, scan_en 1
     - test_clk 2.5 ns, test_clk_g0 to test_clk_g3 generated at the gate outputs, 10 ns each,
       edges offset by 2.5 ns, setup uncertainty 75 ps
     - every port 4 ns of the 10 ns group period
   * - capture
     - test_mode 1, scan_en 0
     - test_clk 10 ns, setup uncertainty 75 ps
     - every port 4 ns of 10 ns

Hold uncertainty is 10 ps in every mode, checked at SS and FF. core_clk is defined only in func
and test_clk only in the test modes. With scan_en held at 0 every gate enable is constant, and the
flow's timer would then pass no clock edge through the ASAP7 gate. The flow's own SDC therefore
leaves scan_en free and bounds it to the phase counter and gate latches over four test-clock
periods. It holds test_mode at 0, which keeps the clock mux on core_clk, so that the flow does not
repair a gating check on the mux that no mode has.

The unit gates of the ingress and egress cell registers run on the ungated mux output, with
enable ``x && cells_enable`` and test enable ``test_mode && cells_enable``. In the test modes the
gate therefore opens on cells_enable alone. The shift SDC declares the paths from the tx_ready
inputs to the enables of the egress tx gates false on that ground, since they would otherwise be
timed against every test-clock edge (run R5: 2.09 ns short at SS). The shift simulation on the
routed netlist toggles every tx_ready input through the shift and asserts that each tx gate pulses
on exactly the edges on which its test enable is high.

We tried to remove the exception by holding the enable low in the test modes (``x &&
!test_mode``). Case analysis then removes the path, but with the enable held at 0 the sign-off
timer passes no clock edge through the ICG at all: in capture mode 21,018 cell registers were left
without a clock. The exception therefore stays.

scan_en changes only while test_clk is stopped, at least one group period (10 ns) before the next
test-clock edge. test_mode changes only with both clocks stopped, because the clock mux has no
glitch filter.

Every register except the reset synchronizer and the phase counter is a scan register, the
pass-through included. The synchronizer is left out because it uses an asynchronous-reset flop
and its output is forced in test modes. The phase counter is left out because it sequences the
shift itself. A register belongs to the group of the clock gate that feeds it, which the RTL sets
by the group clock of each unit instance. Units are grouped along the data flow so that most paths
stay inside a group, and the 64-bit pass-through slices are assigned to even out the counts.
Groups must be within 2% of each other, and the four chains of a group within one register.
Chains are stitched by location after the first global placement. Chain k of group g uses
``scan_in[4g+k]`` and ``scan_out[4g+k]``. Each chain stays inside its group and so on one gated
clock, so no chain needs a lockup latch. ``doc/scan_chains.rpt`` lists every chain with its
registers in order, generated from the routed design by ``flow/scan_report.tcl``. SRAMs are deselected (chip enables low) in both test
modes. The main test-mode risk is hold between groups fed from one test-clock tree, which shows in
capture and at group boundaries.

One full load takes L group edges of 10 ns each, L being the longest chain. Every flop is a scan
register except the four of the reset synchronizer and the phase counter. The synthesized
netlist has 42,415 flops and 42,411 scan registers: in run R11 the groups hold 10,576, 10,659,
10,588 and 10,588 registers (within 0.78%) and the chains 2,644 to 2,665, so a load takes 2,665
group edges, 26.65 us. Revision B's netlist (32,619 flops) gave groups of 8,101 to 8,236
registers, within 1.7%.

Cell count
==========

The plan assumed about 52,000 cells and 18,000 flops. The ceiling on synthesized cells is
224,000, twice the count of revision B's frozen RTL with 8 banks (112,357 cells and 32,619
flops). Synthesis of the RTL (``make synth``, 8 banks, run R11) gives 200,709 cells, 42,415 of them
flops.

The flops come mostly from cell-wide registers. Each egress holds nine 256-bit cells (six staging
and three head cells) and each ingress a FIFO of six, about 23,000 flops in cell registers alone.
Every ASAP7 scan-capable flop has only a QN output, so a flop whose output feeds true logic brings
an inverter. The head cells, the tx beat and other wide registers are therefore held inverted where
the next stage can read QN directly. Against revision B the flops rise by about 9,500, from the
six-cell FIFOs, the two pointers per class with their held entries, the link slots and successor
registers with the info of the named cell, and the admission queues. Most of the added logic comes
from the requests formed for every class at once, the per-bank read arbiter with its two
iterations, the read crossbar from eight bank ports, the deferred writes and the map lookups for
``lw_named_written``.

Floorplan
=========

Outline
-------

The outline is a rectangle 1.6:1, long east-west, at 48% starting utilization (standard cells, tap
cells and macros over the core area). It was fixed at RTL freeze from the synthesized area of the
frozen RTL of revision B, with every register counted as the scan flop that replaces it, and it
stays fixed from then on, for revision C too. ``make outline`` derives it from the netlist. The
table gives revision B's figures. Revision C fills this outline to 65.1% at the floorplan and
73.9% routed (run R11), against the 48% the outline was sized for; the outline stays as the area
goal, and the floorplan utilization is listed open.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - item
     - value
   * - standard cells (synthesized)
     - 18,331 um2
   * - scan flops over plain flops
     - 2,378 um2
   * - tap cells
     - 356 um2
   * - macros (eight banks of 1,556 um2, four link memories of 234 um2)
     - 13,385 um2
   * - total
     - 34,450 um2
   * - core, 785 rows
     - 339.120 x 211.950 um (71,877 um2)
   * - die, with margins of 32 sites and 4 rows
     - 342.576 x 214.110 um (73,349 um2)
   * - utilization at the floorplan
     - 47.9%

Macro placement
---------------

::

                                     north edge: ports 3, 4, 5 (M5)
    +---------------------------------------------------------------------------------------------+
    |                                          north band                                         |
    +---------+     +---------+                                         +---------+     +---------+
    |  B5 MY  |     |  B1 MY  |              [L2 R0][L3 MY]             |  B3 R0  |     |  B7 R0  |
    |         |  g2 |         |                                         |         |  g3 |         |
    +---------+     +---------+             central channel             +---------+     +---------+
    | B4 R180 |     | B0 R180 |              [L0 R0][L1 MY]             |  B2 MX  |     |  B6 MX  |
    |         |     |         |                                         |         |     |         |
    +---------+     +---------+                                         +---------+     +---------+
    |                                          south band                                         |
    +---------------------------------------------------------------------------------------------+
       pair 2    20    pair 0                   166.1 um                   pair 1    20    pair 3
                                     south edge: ports 0, 1, 2 (M5)

* Each pair is one column, its odd bank north of mid-height and its even bank south, 3.96 um
  apart. Pairs 0 and 1 are the inner columns, facing the central channel. Pairs 2 and 3 stand on
  the west and east core edges with their backs to them, facing the side channels g2 and g3. A
  strip of rows between an outer column and the edge would be too narrow for taps and the grid.
* All four link memories sit back to back in the middle of the central channel, the inner pairs'
  below mid-height and the outer pairs' above it. A link memory talks only to the buffer manager
  and the egress pointers, and with the outer two in the side channels those paths were the
  worst of the first placement (run R1 in ``runs/``: moving them took placed TNS from -32.8 ns
  to -7.3 ns and WNS from -124 ps to -86 ps on the same netlist).
* Every macro has its pins on one long edge (the west edge in R0). West columns are mirrored (MY)
  so that their pins face east. South banks are flipped again about x (R180 in the west, MX in
  the east), so that the read-data pins of both banks of a column meet at mid-height.
* The central channel holds both crossbars, the buffer manager, the cell-wide parts of every
  ingress (cell FIFOs) and egress (head and staging cells) and the four link memories. The side
  channels hold the hold buffers of the outer pairs' bank inputs.
* Each port is meant to keep its rx edge register and header decode near its pins and to run a
  beat-wide bus to the centre, with its tx register at its pins. The pass-through is meant to have
  stage 1 at the entry edge and stage 2 at the exit edge, so that the one flop-to-flop path
  crosses the die in a full cycle. The flow does not place either yet, and R5 follows neither
  (see Placed density).
* Macros keep a 2 um halo, and the rows are cut back by the same distance.

``flow/floorplan.tcl`` places the macros from the core and the macro sizes: the side channels are
20 um and the central channel takes the rest. R5 has them at these positions (core from x =
1.728 um and y = 1.080 um):

.. list-table::
   :header-rows: 1
   :widths: 44 32 24

   * - west to east
     - x (um)
     - width (um)
   * - pair 2 column (banks 4 and 5)
     - 1.728 to 34.978
     - 33.25
   * - side channel g2
     - 34.978 to 54.978
     - 20.00
   * - pair 0 column (banks 0 and 1)
     - 54.978 to 88.228
     - 33.25
   * - central channel
     - 88.228 to 254.348
     - 166.12
   * - pair 1 column (banks 2 and 3)
     - 254.348 to 287.598
     - 33.25
   * - side channel g3
     - 287.598 to 307.598
     - 20.00
   * - pair 3 column (banks 6 and 7)
     - 307.598 to 340.848
     - 33.25

.. list-table::
   :header-rows: 1
   :widths: 44 32 24

   * - south to north
     - y (um)
     - height (um)
   * - south band
     - 1.080 to 58.296
     - 57.216
   * - south banks (0, 2, 4, 6)
     - 58.296 to 105.096
     - 46.80
   * - gap at mid-height (107.055 um)
     - 105.096 to 109.056
     - 3.96
   * - north banks (1, 3, 5, 7)
     - 109.056 to 155.856
     - 46.80
   * - north band
     - 155.856 to 213.030
     - 57.174

The link memories are 8.36 x 28 um. L0 and L2 (R0) lie from x = 162.928 to 171.288 um and L1 and
L3 (MY) from 171.288 to 179.648 um, with L0 and L1 from y = 77.088 to 105.088 um and L2 and L3
from 109.056 to 137.056 um.

Pins
----

Ports 0 to 2 sit along the south edge and ports 3 to 5 along the north, west to east, each over
its third of the edge less 4 um at the corners: ports 0 and 3 from x = 5.1 to 114.3 um, ports 1
and 4 from 116.7 to 225.9 um and ports 2 and 5 from 228.2 to 337.4 um. Each port has 294 pins on
M5, spread evenly over the M5 tracks (pitch 0.048 um) of its 109.2 um, one per 0.373 um. Rx and tx
data pins alternate. An edge carries 882 pins over 332.3 um.

The pass-through has 512 pins on each of the west and east edges, on M6 (pitch 0.064 um), one per
0.370 um in two spans of 94.3 um below and above the test pins (y = 4.2 to 98.5 um and 115.6 to
209.9 um). Bit i of each direction sits at the same height on both edges, so that the crossing
wires run straight. The test pins, both clocks and the reset (37 pins) take the middle of the
west edge on M6, one per 0.4 um from y = 99.9 to 114.3 um. The side pins are on M6 because the
outer bank columns stand on the core edge and block M1 to M4 behind most of them.

The router uses M2 to M7 for signals, with M1 left to the cells, and M8 and M9 carry power. Global
routing keeps 15% of the tracks of every layer in reserve (``flow/fastroute.tcl``). With the
platform's 25% its routes detoured round gcells that detailed routing later filled without a
violation, and its repairs worked on delays that the routed design did not have (run R11).

East-west tracks per cut
------------------------

The banks block M1 to M4, so over a bank only M6 carries signals east-west. Track counts come
from the pitches of the ASAP7 technology LEF: M2 0.036 um, M4 0.048 um and M6 0.064 um for the
horizontal layers (M3, M5 and M7 are vertical at 0.036, 0.048 and 0.064 um). For a north-south
cut through a bank column the core height of 211.95 um splits into 93.6 um over the two banks and
118.35 um of open bands (the south and north bands and the gap between the banks). The cut crosses
408 rows.

.. list-table::
   :header-rows: 1
   :widths: 26 10 14 20 14 16

   * - region and layer
     - height (um)
     - raw tracks
     - less power
     - routable share
     - usable tracks
   * - over banks, M6
     - 93.6
     - 1,462
     - 120 (10 M6 pairs, every 10.8 um)
     - 70%
     - 939
   * - bands, M2
     - 118.35
     - 3,287
     - 409 (followpin rails)
     - 25%
     - 720
   * - bands, M4
     - 118.35
     - 2,465
     - 0
     - 70%
     - 1,726
   * - bands, M6
     - 118.35
     - 1,849
     - 264 (22 M6 pairs, every 5.4 um)
     - 70%
     - 1,110
   * - total
     -
     - 9,063
     -
     -
     - 4,495

M2 in placed rows is mostly taken by cell pins, so only a quarter of it counts. A power strap pair
of 2 x 0.288 um with 0.096 um between costs 12 M6 tracks with its spacing. Demand across the
worst cut, through an inner bank column (pair 0 or pair 1), is:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - wires crossing
     - count
   * - pins of ports 0 and 3 (or 2 and 5) outside the central channel, 223 each
     - 446
   * - outer pair's bank write port (256 data, 8 control) and both bank read ports (512 data,
       8 control)
     - 784
   * - pass-through, 256 each way
     - 512
   * - scan, clocks, reset and test control
     - 37
   * - total
     - 1,779

The worst cut needs 40% of its usable tracks. The link memories sit in the central channel, so
their ports cross no bank column. A cut through an outer column carries the pass-through, the test
pins and at most 162 pins of the two corner ports, about 711 wires. Cuts through the channels have
every layer and are not limiting.

The routed R5 design, of revision B with one read bus per outer pair, crosses the middle of the
pair 0 column with 2,445 nets in 2,714 wire segments: 588 on M2, 931 on M4 and 563 on M6 in the
bands, and 632 on M6 over the banks. That is 60% of the usable tracks, and 67% over the banks. The
middle of the pair 1 column carries 2,091 segments. Beyond the wires of the table, the west cut
carries 532 nets of the buffer manager, which the placer spread along the south band under the bank
columns, and wiring of egress units 0 and 3, which it placed partly in the g2 channel and over the
pair 0 column. Global routing of R5 had 1,589 grid edges over the derated capacity and none over
the raw capacity.

Placed density
--------------

The README picture (``make image``) shows OpenROAD's placement density heat map of R5: the share
of each 10 x 10 um square covered by standard cells, taps and macros, with fillers and decaps left
out, on a fixed scale from 0% (blue) to 100% (red). Banks therefore show at 100%, and a square of
cells at 75% is orange-red next to yellow-green at 60%. In the picture the north half of the
central channel looks like the densest part of the core. Yet R5 has as much standard cell area in
the north half of the core as in the south: 13,143 and 13,210 um2, with fillers, taps and macros
aside and each cell counted where its centre lies.

``flow/placement_map.tcl`` (``make placement-map``) measures where each unit's cells sit.
Registers and the other named cells carry their unit in the instance name. Every unnamed cell
takes the unit that most of its neighbours on its nets already have, one level of logic per pass,
with clock, scan-in and scan-enable pins and nets of more than 64 pins left out. Unnamed cells up
to two levels from a bank data pin or a link read-data pin count as crossbars. In R5, 80% of the
137,888 unnamed cells are attributed within two levels and all but 93 within eleven. Cell area of
the routed design, in um2, with the channel taken between the inner bank columns:

.. list-table::
   :header-rows: 1
   :widths: 32 12 12 12 16 16

   * - unit
     - total
     - north
     - south
     - channel north
     - channel south
   * - ingress, ports 0 to 2
     - 2,873
     - 1,530
     - 1,342
     - 1,416
     - 817
   * - ingress, ports 3 to 5
     - 2,756
     - 1,663
     - 1,093
     - 1,575
     - 734
   * - egress, ports 0 to 2
     - 4,816
     - 2,477
     - 2,339
     - 2,237
     - 1,873
   * - egress, ports 3 to 5
     - 4,754
     - 3,331
     - 1,424
     - 2,768
     - 1,418
   * - buffer manager
     - 4,438
     - 6
     - 4,432
     - 4
     - 2,846
   * - bridge registers
     - 1,180
     - 177
     - 1,003
     - 177
     - 927
   * - crossbars
     - 916
     - 708
     - 207
     - 620
     - 175
   * - pass-through
     - 545
     - 268
     - 278
     - 117
     - 84
   * - clock and scan_en trees
     - 737
     - 474
     - 264
     - 421
     - 196
   * - hold buffers
     - 3,325
     - 2,506
     - 819
     - 2,111
     - 555
   * - clock control, bank pairs, unattributed
     - 13
     - 3
     - 10
     - 3
     - 9
   * - total
     - 26,353
     - 13,143
     - 13,210
     - 11,448
     - 9,636

The same script gives the density as cell area over free site area (rows less taps, so that
macros, halos and fillers drop out), by halves and in bins of 42.39 um square:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - cell area over free sites
     - north
     - south
     - channel north
     - channel south
   * - placed (R5, ``3_place``)
     - 36.5%
     - 43.0%
     - 53.4%
     - 52.1%
   * - routed (R5, ``6_final``)
     - 47.3%
     - 47.6%
     - 68.6%
     - 57.8%

.. list-table:: Routed R5, north at the top, columns from the x given (um)
   :header-rows: 1
   :stub-columns: 1

   * - y from (um)
     - 1.7
     - 44.1
     - 86.5
     - 128.9
     - 171.3
     - 213.7
     - 256.1
     - 298.5
   * - 170.6
     - 1%
     - 29%
     - 70%
     - 70%
     - 64%
     - 52%
     - 9%
     - 2%
   * - 128.2
     - 2%
     - 34%
     - 74%
     - 72%
     - 68%
     - 81%
     - 24%
     - 9%
   * - 85.9
     - 56%
     - 80%
     - 66%
     - 62%
     - 65%
     - 64%
     - 18%
     - 21%
   * - 43.5
     - 7%
     - 55%
     - 63%
     - 52%
     - 57%
     - 63%
     - 54%
     - 26%
   * - 1.1
     - 1%
     - 41%
     - 57%
     - 57%
     - 61%
     - 45%
     - 56%
     - 18%

At placement the central channel is even (53% north, 52% south) and the north half of the core is
the lighter one. The cell storage of every port (ingress cell FIFOs, egress head and staging cells:
20,352 registers, 7,408 um2) sits 83% in the north half of the channel beside the crossbars. The
buffer manager and the bridge registers take the south half of the channel, and the buffer
manager also fills the south band across its whole width. The north band keeps its two ends over
the outer columns nearly empty. The clock tree and the repair then add 2,506 um2 of hold buffers
in the north half against 819 um2 in the south, and 474 against 264 um2 of tree buffers. Of the
hold buffers, 2,291 um2 drive scan-in pins, each between two neighbouring registers on different
clock leaves, and they land where the cell storage is. That lifts the north half of the channel
from 53% to 69% of its free sites, against 52% to 58% in the south, and it is the red in the
picture. Egress units 3 to 5 do sit north with their ports, but they were there at placement too,
when the channel halves were even.

Part of this follows from the data flow. The cell storage talks only to the crossbars and the
bank data pins, which face the channel at mid-height. The buffer manager talks to the link
memories, the bank control pins and the control logic of every port, but to no pin, so it can
take whatever room is left. The rest has no reason in the data flow:

* Every ingress and every egress reaches all four pairs alike, yet the egress units are grouped in
  the west half of the channel and the ingress units in the east half, whatever their port. The
  units of ports 0 to 2 sit at mid-height rather than at their pins. The tx data pins of port 2
  are driven from cells about 200 um away (median over the bits), and those of ports 1 and 5 from
  about 100 um.
* Pin, stage 1, stage 2 and pin give the same wire length wherever the two pass-through stages go.
  The placer put 745 of the 1,024 pass-through registers in the east third of the core and 41 in
  the west third, so the west inputs cross the die before their first register.

Revision C, routed in run R9 (``make placement-map`` on ``6_final``), has 20,950 um2 of standard
cells in the north half against 18,708 in the south, and fills 75.3% of the free sites in the north
half against 67.4% in the south (79.1% and 66.8% in the channel halves). The densest squares,
92 and 93% of their free sites, lie north of mid-height and west of the centre (x = 86 to 171
um, y = 128 to 171 um): the red in the picture. The pattern of R5 holds and is stronger. The ingress units of
every port, ports 0 to 2 too, sit 66 to 85% in the north half (revision C's six-cell FIFOs and
slot registers, the cell storage of the write side); the buffer manager (7,613 um2) sits 85% in
the south half; egress units 0 to 2 and 5 sit mostly south, 3 and 4 mostly north. Hold buffers add
2,245 um2 in the north half against 415 in the south. The cause is the one above: the cell
storage goes to the crossbars and the bank data pins at mid-height, and the buffer manager takes
the room that is left, which is the south.

We would change flow/floorplan.tcl as follows. Neither change has been made or run.

* After the macros, place the pass-through registers beside their pins and fix them: stage 1
  (``stage_entry``) at the entry edge and stage 2 (``stage_exit_n``) at the exit edge, bit i at
  the height of its pins, in the bands and the side channels next to the outer columns.
* Place each port's rx edge register (``rx_q_data``, ``rx_q_valid``, ``rx_q_sop``, ``rx_q_eop``)
  and tx register (``tx_data_n``, ``tx_valid_q``, ``tx_sop_q``, ``tx_eop_q``) in a strip along its
  third of the edge, and fix them. Global placement should then draw each port's header decode and
  beat buses to its own side, and the port logic, rather than the buffer manager, should fill the
  bands.

The chains are now stitched again by clock leaf after the tree (``flow/scan_reorder.tcl``), which
is aimed at the hold buffers on scan-in pins. R5 was built before that change, and it has not been
through routing yet.

Power plan
==========

* M1 and M2 followpin rails in every standard cell row.
* M5 straps (0.12 um) in VDD and VSS pairs every 2.7 um, and M6 straps (0.288 um) in pairs every
  5.4 um. Over the bank columns the banks' own grid replaces the M6 pairs with pairs every
  10.8 um, half as dense, to keep east-west tracks, and joins them to the banks' M4 supply pins
  through M5.
* The link memories have no straps of their own. Their M4 supply pins join the core's M5 straps.
* M7 straps (0.544 um) every 6.25 um, VDD and VSS in turn, over the whole core.
* M8 and M9 straps (2 um) every 25 um, VDD and VSS in turn, centred on the core, so that each
  bump (50 um pitch per rail, the two rails offset by 25 um) sits where two straps of its rail
  cross. Halfway between the bump straps a pair of 1.8 um straps, VDD beside VSS, runs on M8 and
  on M9, so that M7 carries current at most 14 um.

The M5 and M7 pitches were halved and the M8 and M9 pairs added after run R5, whose functional drop
of 6.03% built up on M5 to M7 around the link memories (``runs/R6_ir.rst``). Run R7 drops 2.18%
on VDD and 1.86% on VSS at 122.8 mW. The denser straps leave the clock nets fewer tracks, and R7's
clock insertion at SS grew from 579 to 620 ps.

Functional power comes from the testbench's sustained workload (``workload`` run) and shift power
from random data shifted through every chain (``shift`` run). For IR each bank is modelled at
4.0 mW and each link memory at 1.5 mW when accessed every cycle, in proportion to its access rate
otherwise, and at leakage when deselected. These macro figures are estimates. The SRAM timing
views already charge 2.30 mW a bank and 4.58 mW a link memory at 850 MHz, selected or not, so the
sign-off settings add only the rest of the model (0.83 mW a bank at the workload's 0.782 accesses a
cycle) and nothing to a link memory, whose view gives more than the model's 2.51 mW. Static IR drop must
stay within 3% of the 0.7 V supply per rail at 1.25 times each workload's power. Static drop
scales with current, so we hold it to 2.4% (16.8 mV) per rail at the workload's own power. Drop
above the bumps belongs to the chip level, and the two add.

Clock tree
==========

The clock mux and the four group gates are placed together at the middle of the core before the
tree is built. The tree builder buffers core_clk from its west-edge pin to the mux and builds one
tree below each gate. The unit gates of the ingress cell slots and of the egress staging, head and
tx registers hang on the mux output beside the group gates, so every register is one gate below
the mux. The tree uses LVT BUFx4, BUFx8 and BUFx12 with a BUFx16f root and no inverters, in sink
clusters of at most 24 within 40 um. It aims at 60 ps of slew at the register pins at SS and at
most 30 ps of skew of its own. Clock wires are estimated with the resistance of M5, since the
platform's average is nearly three times higher, and routed on M4 to M7.

SRAM clock latency
------------------

The tree builder would put every SRAM on one early tree of its own. The SRAM clock pins are
therefore taken off before the tree is built and hung on the buffer-group tree after it, each
SRAM through a BUFx12 of its own beside the leaf buffer nearest to its clock pins. That keeps the
macro's pin load (25 fF a pin) off the register leaves. A link memory is clocked with the
registers around it, and its inputs get their hold margin from the flow's repair.

A bank is clocked two buffer stages after the registers around it, about 80 ps at SS. At global
route of revision B the paths into the banks were the longest in the design (write placement and
pending cells into the bank address, enable and data, and the next-cell chase from the link
memories), 65 ps short, while bank read data had about 180 ps to spare. The lag also widens the
hold margin of the bank inputs. The flow variables ``BANK_CLOCK_LEAD`` (-2) and ``LINK_CLOCK_LEAD``
(0) set these offsets in buffer stages.

Clock limits
------------

``make measure`` holds the routed tree to these limits at SS and at FF, with one corner loaded
and no derate. Insertion to the latest register is at most half the clock's period (588 ps for
core_clk, 1,250 ps for test_clk), so that 5% OCV on the unshared branches stays within the setup
uncertainty. The registers of the four shift groups spread over at most 59 ps, 5% of the core
period. Bank clock pins trail the register mean by 10 to 120 ps, and link memory clock pins lie
within 40 ps of it.

scan_en tree
------------

Repair after placement builds scan_en as a chain of slew buffers about 25 deep. It is replaced
before the clock tree by a balanced tree: the 33,000 scan-enable pins are split by location
(bisection along the longer side) into clusters of at most 24 under BUFx4 leaves, and those into
clusters of at most 8 under BUFx8 buffers, up to one BUFx12 at the port. That gives 2,048 leaves
under four levels.

Closure steps
-------------

After the tree the constraints are read again, since port budgets count from the mean clock
arrival, and setup and hold are repaired with propagated clocks. Global routing repairs again on
its own parasitics, and after detailed routing an ECO round repairs the last setup and hold misses
on extracted parasitics before the filler cells go in. Hold repair aims at 5 ps of margin at the
fast corner.

Timing plan
===========

The expected critical paths, each with its budget at SS after the 35 ps uncertainty:

* Read arbitration starts from registers (request registers, rank bits, the rotation matrix, the
  masks of deferred cells, late own entries and aged slots), runs two grant-accept iterations and
  ends at the bank address and enable pins and at the link write enable, through the bank choice
  of the writes and the same-row check. This is the longest path of the design. Synthesized by
  itself, the arbiter takes about 850 ps from its input registers to the bank rows, and macro
  address and enable setup (50 ps) follow. Nothing else waits for the grants except registers a
  few gates behind them.
* Write placement runs from the FIFO head fields, the link slots and the ranking into the write
  crossbar select, the link state and the queue tails. Only the bank enables wait for the read
  grants, since a cell whose pair has no usable bank is written in the next cycle. The predecessor
  wait and the first-cell rule gate the match only at its end. Macro data setup (50 ps) follows
  the crossbar.
* Link slot scheduling and the own-entry row, from registers only, and their same-row check
  against the read grants.
* The egress request registers, formed from the arrival, the pick and the pointer moves of the
  cycle. The pointer places are compared with every base from registers, so that these signals
  only select.
* The broadcast, from the buffer manager's registers through five compares per pointer into the
  pointer registers of all six egresses. The link memory output ends at the same registers,
  through the read crossbar.
* Credit to start: credit register, counter sum and compare, round robin, head-cell select into
  staging.
* Read crossbar: bank clock to output (240 ps derated), the select among eight bank ports, into
  the head and staging registers.
* Pair ranking, registered so that placement uses a registered ranking.
* Synchronous reset fan-out, one register stage per unit.

LVT is the main flavour, with SLVT at most 28% of the cells. The placed-timing target before
routing is WNS no worse than -59 ps (5% of the period) at SS with scan flops, clock gates, 5% OCV
and the uncertainty in. Every macro data input needs about 50 ps of hold at each corner. The SRAM
clock latency is planned against that hold and the read path. In run R11 (the router's timing,
SS, func) the design missed the clock by 13.5 ps after the clock tree and by 88.4 ps at the end of
global routing. On the routed design the router misses it by 69.8 ps after the ECO round (TNS
-8.0 ns, 705 failing endpoints), with hold met by 5.2 ps. The failing paths run from the ingress
head registers to the link write's predecessor registers and the bank write data, and from the
egress request registers to the bank and link-memory pins and the buffer manager's maps. The
README gives sign-off's figures.

Protocol models
===============

The ordering, credit-pool and buffer protocol of the design is model-checked in Murphi at the
smallest size at which requests collide. ``make model`` runs both models outside CI, each under a
limit of five minutes, and then runs their broken copies (``FAULT`` set to 1 and up), each of
which must report an error.

Message model
-------------

``model/swc_messages.m`` follows the messages between a host, a drive and the core, and any
message that a state does not expect is an error. Each ingress keeps an admission queue. Every
admission cycle judges the oldest undecided request of each ingress together, by the pools and
dynamic thresholds, and writes a TLP admitted in an earlier cycle. The cells of a TLP count as
used from admission, and the last two cells of every queue stay allocated until two later cells
of the queue are written. Admission sets aside one tail cell per queue and one more per queue that
holds two. The model checks that:

* every cell is free, a queue tail, or stored for exactly one TLP, and an allocation never finds
  the buffer empty,
* admission never takes the shared room below zero, and the tail cells never exceed the cells
  set aside for them,
* the ingress and egress credits balance, and a TLP passes an older posted TLP only where PCIe
  allows it,
* from every state the partners can stop and the switch drains.

Pipeline model
--------------

``model/swc_pipeline.m`` runs the buffer manager and the egresses cycle by cycle. It has the free
map, the link memory with the entry-written map, the link slots with their age, the successor
registers, the last two cells per queue and per ingress, the pair match with the predecessor wait,
deferred cells and late own entries, the per-bank reads with one link read per pair in two
grant-accept iterations, the broadcast, the egress pointers with held entries and need bits, the
head registers, staging by cell index and the frees. It has only the stalls and bypasses of this
specification. Rotation, arrivals, tx_ready, the credits of egress 0 and the head that egress 0
expects to pick are free choices in every cycle, and eight scenarios give the TLPs of each
ingress. Ghost state checks that:

* a cell is never allocated twice, never freed while a register, slot, lane or entry names it,
  and never read before its bank holds it,
* every link write lands once in the cell its slot was loaded for, never in a row read in that
  cycle, and a link read never takes an entry that the map marks but the memory does not hold yet,
* a read that skips the link memory finds the entry of its cell held or not yet written, and no
  pointer awaits an entry that was already broadcast,
* each head refill reads the first cell of the queue's next TLP, each staged cell is the expected
  cell of the committed TLP, and tx sends each TLP's cells in order,
* a non-posted TLP never passes an older posted TLP of its ingress,
* the buffer does not stall. In a cycle in which every ingress that can send does, every staged
  cell is taken and every credit that the partner may return comes back, something must be
  placed, written, linked, read, picked, sent or caught on the broadcast. Four such cycles in a
  row count as a deadlock. Once every TLP has left, only the last two cells of each queue may
  still be allocated.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 14 50 12 12 12

   * - model
     - size
     - states
     - time (2 threads)
     - result
   * - messages
     - host and drive, one request tag, TLPs of one or two cells, admission queues of two
       (host) and one (drive), 12 cells, alpha 2
     - 921,504
     - 157 s
     - no error
   * - pipeline
     - two ingresses, two egresses, three queues, two pairs of two banks with two rows, FIFOs
       of two cells, three staging slots, TLPs of one to three cells, eight scenarios
     - 514,093
     - 190 s
     - no error, with the first two rules of the findings below

.. list-table::
   :header-rows: 1
   :widths: 12 8 50 30

   * - model
     - FAULT
     - broken rule
     - error reported
   * - messages
     - 1
     - a read request with RO set passes an older posted TLP
     - TLP passed an older posted TLP
   * - messages
     - 2
     - a replaced request releases the credits of its completion
     - credits released that were never taken
   * - messages
     - 3
     - a dropped TLP releases no credits
     - ingress credits and cell counts balance
   * - messages
     - 4
     - a posted TLP need not fit the shared room (alpha 2)
     - posted TLPs admitted past the shared room
   * - messages
     - 5
     - one tail cell per queue, as in revision B
     - queue tails fit the cells set aside
   * - pipeline
     - 1
     - a cell is freed at its read, before its entry is held
     - cell freed while named
   * - pipeline
     - 2
     - a slot is written while its row is read
     - read and write of one link row
   * - pipeline
     - 3
     - an early read is kept although its head is not picked
     - read ahead with no TLP committed
   * - pipeline
     - 4
     - the move ignores the lane of the rd_valid cycle
     - pointer awaits an entry already broadcast
   * - pipeline
     - 5
     - a pointer loaded from the broadcast clears need
     - read skipped the link memory for an entry written and not held
   * - pipeline
     - 6
     - ``chain_new`` loads need clear (earlier RTL)
     - read skipped the link memory for an entry written and not held
   * - pipeline
     - 7
     - the held move ignores a lane of its own cycle (earlier text)
     - read skipped the link memory for an entry written and not held
   * - pipeline
     - 8
     - the refill takes any pointer with info.first and keeps it whenever its head is free
       (earlier text)
     - head refill read the wrong cell
   * - pipeline
     - 9
     - an AWAIT pointer ignores the broadcast
     - no progress: deadlock


Findings
--------

The pipeline model found three faults in earlier texts of this specification. Each is kept as a
broken copy that shows the failing trace. The model, this text and the RTL follow the fixed rule
for all three. The ``review`` testbench run has a case for each (rc2, rc3 and rc1), and
``make review-bad`` shows each case fail on a copy of the RTL with the earlier rule.

* The second cell of a queue since reset can write its own entry. Ingress A places the first
  cell of a 3-cell TLP X on a fresh queue, and ingress B places a 1-cell TLP Y on the same queue
  while X's second cell is still on A's rx. Y's predecessor is X's second cell, so its address
  goes to A's successor register, and X's second cell writes the entry as its own in the cycle it
  is placed. The entry is broadcast in the cycle in which ``chain_new`` loads the pointer, so a
  load with need clear misses it, the read of that cell skips the link memory, and the chain
  stops (FAULT 6). The model sets need on ``chain_new`` when the announced cell writes its own
  entry in that cycle. The RTL compares ``chain_new_addr`` with the lanes of the load cycle,
  which sets need in that case too (see Chain pointers).
* A pointer that holds the entry of its cell (p names x) moves to x with need equal to
  held_named_written. When the entry of x is broadcast in the cycle of that move, it sets
  held_named_written one cycle too late, and the pointer lands on x with need clear although x's
  entry is written. The model, the RTL and Chain pointers let a lane of the move cycle that shows
  x's entry count (FAULT 7 is the earlier rule).
* The first text of the head refill read "the KNOWN pointer with info.first set". With a 3-cell
  TLP X and 1-cell TLPs Y and Z of one ingress in one queue, X's last cell wrote its entry early
  by hand-off. One pointer reached Z while the other still held X's second cell and had not
  learned Y, so Z was loaded as the head before Y (FAULT 8). The model takes the present rule,
  the earlier pointer once every earlier cell is known not to be a first cell. The drop of a
  refill that arrives out of queue order also suffices alone: with the first text of the request
  and that drop, the model finds no error.

The RTL takes the third rule both in the request and on arrival, as Requests states.

The message model also showed, at 10 cells, that posted traffic deadlocks when the pools and the
tail cells leave no shared room: no posted TLP is admitted, and the tails wait for posted cells.
The pool registers must therefore leave room for a TLP of 17 cells with every tail held, so the
non-posted and completion pools of all ports together may hold at most 64 x NUM_BANKS - 36 - 17
cells. With the defaults 296 cells of shared room remain.

Decisions
---------

Where this specification leaves a choice open, the pipeline model takes the following.

* Each ingress keeps the two cells before its next cell in queue order, loaded from the queue's
  last two at a first cell, because the predecessor of cell 1 of a TLP is the queue's last cell
  before it and is not among the cells the ingress wrote.
* Each pointer carries the queue position of its cell. The egress needs it for the staging slot
  of a cell, for whether a cell belongs to the committed TLP, and for the turn bit, which is the
  older position.
* A pointer whose read was granted in the previous cycle is not requested (``rd_same``).
* The head that egress 0 expects to pick, for an early read or the refill of a full head, may be
  either valid head. The read that follows the refill grant of an empty head is made only while
  no TLP is being read.
* A chained refill may take its pointer when the earlier pointer holds the first cell whose
  refill is in flight. A refill arrives out of queue order when the other pointer still names an
  older first cell, and it is dropped.
* ``lw_named_written`` of an own entry is looked up for the cell in the successor register.
  Between banks with equal free rows the lower bank is taken. A late own entry holds its pair's
  link write port ahead of an aged slot.
* In the message model a class whose two pointers both await is a queue holding two read cells,
  and the count is used without the register stage of ``tail_pairs``.

What the models leave out
-------------------------

The message model has no cycles inside the buffer. An admitted TLP is written whole in the next
admission cycle, and a read cell is freed as soon as two later cells of its queue are written.

The pipeline model leaves out the admission decisions (a first cell may be placed from the second
cycle after it enters its FIFO and is never refused), the pools and thresholds, done events and
credit release, beats (tx takes one cell a cycle), the first beat hold, the egress free queue (a
cell is free at the end of the cycle in which its egress holds its data and entry), the
one-cycle-old pair ranking and the trades of the pair match, the allocator's ready row (the lowest
free row), the write of an own entry into a chosen row that its cell did not take, and the refill
read ahead of a head waiting for credits alone. At this size it reaches no grant in the second
grant-accept iteration, no late own entry, no slot old enough to take its pair's link read port
and no read of a bank in the cycle of its deferred write, so these are checked by the testbench
runs alone. For the same reason no broken copy of the deferral or the late own entry fails at
this size. The model fills a successor register only from a placed cell, but with two ingresses
no other first cell can name the same open cell, so the choice between a placed and a waiting
cell is not reached.
