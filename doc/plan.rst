=============================
swc_core design specification
=============================

swc_core is the whole switching fabric of a six-port PCIe Gen4 drive-shelf switch. Two x4 host
ports (0 and 3) and four x4 NVMe drive ports (1, 2, 4, 5) exchange TLPs through a 16 KB shared cell
buffer held in eight single-port 64 x 256 SRAM banks. A 256-bit pass-through between the upstream
PCS on the west and the non-transparent bridge on the east crosses the block. The block is one
flat level in ASAP7 at 850 MHz (1.176 ns) with 12 SRAM macros and full scan in 16 chains that
shift in four staggered groups. It was planned at about 52,000 standard cells, and synthesis now
gives about 134,000 (see Cell count).

The ports, header fields and registers as seen from outside are specified in the interface
document. This document covers how the core works, its budgets and its physical plan.

Data flow and units
===================

A TLP enters at one 128-bit beat per cycle. The ingress decodes its header, finds the egress port
and the class (posted, non-posted or completion) and packs the beats into 32-byte cells of two
beats. Every TLP starts a new cell, so a TLP of b beats takes ceil(b/2) cells. Cells are written
into the shared buffer and linked into one queue per egress port and class, 18 queues in all.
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
     - 0
     - rx edge register, header decode, routing within the port's virtual switch, Unsupported
       Request completions, drops, cell FIFO of four cells, credit release (``swc_ig_release``)
   * - ``swc_bridge_cfg``
     - 1
     - 0
     - six Type 1 bridge register sets, configuration completions, switch registers, drop counters
   * - ``swc_buffer_mgr``
     - 1
     - 1
     - free-cell map and pair ranking (``swc_bm_alloc``), read arbitration (``swc_bm_read_arb``),
       write placement (``swc_bm_place``), link writes (``swc_bm_link_write``), next-valid map
       (``swc_bm_next_map``), admission (``swc_bm_admit``), queue tails, stamps
   * - ``swc_write_xbar``
     - 1
     - 1
     - six ingress cell buses to the pair write ports
   * - ``swc_bank_pair``
     - 4
     - 1
     - two ``swc_bank_ram`` and one ``swc_link_ram``, a cell write port, a link write port and a
       read port
   * - ``swc_read_xbar``
     - 1
     - 1
     - pair read ports to the six egress units
   * - ``swc_egress``
     - 6
     - 2 (ports 0 to 2), 3 (ports 3 to 5)
     - credit counters, class head registers and chain pointers, ordering scheduler, six staging
       cells, free queue, tx register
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

``NUM_BANKS`` is 8 and may be set from 7 to 9 after trial synthesis. Bank b sits in pair b/2 as
half b%2, and ``NUM_PAIRS`` is (NUM_BANKS+1)/2. With 7 or 9 banks the last pair holds a single
bank. A cell address is {bank[3:0], row[5:0]}, 10 bits. Bank 2p keeps its link entries in bits
[31:0] of link memory p and bank 2p+1 in bits [63:32], written through the mask.

The buffer holds 64 x NUM_BANKS cells: 448, 512 or 576 for 7, 8 or 9 banks. The macro timing
views are typical-only (218 ps clock to output, 50 ps setup and 50 ps hold on every input), so
every figure in this document that rests on them is an estimate. We derate the macro arcs by 10%.

Link entry
----------

Every cell has a 32-bit link entry. A first cell's own fields are written together with the cell.
The next field of a cell is written later, once its successor has been placed (see Cell placement
and links).

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - bits
     - field
     - meaning
   * - [9:0]
     - next
     - next cell of the queue: the TLP's next cell, or after its last cell the first cell of the
       queue's next TLP
   * - [12:10]
     - src
     - first cell only: ingress port
   * - [13]
     - replaced
     - first cell only: a completion written in place of a request (configuration or UR)
   * - [14]
     - replaced_data
     - first cell only: the replaced request carried data
   * - [15]
     - zero
     - always 0
   * - [31:16]
     - stamp
     - first cell of a non-posted or completion TLP: posted TLPs whose first cell was written to
       the same egress in earlier cycles, modulo 2^16

The entry has no last-cell or beat flags. The egress takes the TLP's cell count and the beats of
its last cell from the length field of the header.

Pair ports and the same-row rule
--------------------------------

A pair performs one cell write and one cell read per cycle, in different banks, and one masked
write of its link memory. The link memory has one read port and one write port, so the link write
of a cycle is either the own entry of a cell written in that cycle or a late next field. The write
crossbar joins six ingress cell buses to the pair write ports and the read crossbar joins the pair
read ports to six egress units, each 256 bits wide.

The link memory of a pair is shared by both banks, and a row holds the entries of both banks. A
read and a write of the same link row in one cycle is never issued, because the register file
gives no defined read data for it even when the written half is masked. Reads have priority, so
the write gives way. A cell write that carries a link entry is cancelled when its row equals the
row read in its pair, and the cell stays at the head of its ingress FIFO. A late next whose row is
read stays in its pending slot for another cycle. The link memory model returns unknown data and
flags an error if the rule is ever broken.

Access budget and rate held
---------------------------

With four pairs the buffer takes at most four cell writes, four cell reads and four link writes
per cycle. Take one beat per cycle on all six ports and TLPs of b beats, each with n = ceil(b/2)
cells. Such traffic needs 6n/b cell writes per cycle and as many reads. It also needs 6(n+1)/b
link writes, because every cell gets its next field written into its predecessor and every first
cell writes its own entry as well. Odd sizes waste half a cell, and short TLPs pay the second link
write on every cell.

The buffer is planned to sustain 3.25 cell writes and 3.25 cell reads per cycle (81% of the pair
ports). The rest covers writes that find no usable bank in a cycle and reads that lose to another
read of their pair. Each port must then hold min(1, 3.25 b / (6n)) beats per cycle, which is the
target below. This is full rate for every even size and for every odd size from 13 beats. The Gen4
x4 link delivers at most 63 Gb/s, or 9.26 bytes per core cycle. A TLP costs at least its header
(12 bytes), its payload and 8 bytes of framing (STP token and LCRC), and the link rate below is
the rate of the smallest TLP that occupies b beats at the pins.

The link write ports have no such margin. Four link writes per cycle cap each port at
4b / (6(n+1)) beats per cycle, and for TLPs of one to three beats this cap lies below both the
target and the Gen4 x4 link rate. The ``sizes`` run measures the rate held. Every port carries
one size (1, 2, 3 and 17 beats in turn) at one beat per cycle, each ingress feeding one egress of
its virtual switch, and every egress must reach 99% of the target over the measured window.

.. list-table::
   :header-rows: 1
   :widths: 9 9 16 16 16 17 17

   * - beats b
     - cells n
     - cell writes per cycle at full rate
     - target per port (beats per cycle)
     - Gen4 x4 link rate (beats per cycle)
     - link write cap (beats per cycle)
     - ``sizes`` run, lowest port (% of port rate)
   * - 1
     - 1
     - 6.00
     - 0.54
     - 0.46
     - 0.33
     - 27.5
   * - 2
     - 1
     - 3.00
     - 1.00
     - 0.77
     - 0.67
     - 55.3
   * - 3
     - 2
     - 4.00
     - 0.81
     - 0.69
     - 0.67
     - 55
   * - 4
     - 2
     - 3.00
     - 1.00
     - 0.66
     - 0.89
     -
   * - 5
     - 3
     - 3.60
     - 0.90
     - 0.64
     - 0.83
     -
   * - 17
     - 9
     - 3.18
     - 1.00
     - 0.60
     - 1.00
     - 93.6
   * - 33
     - 17
     - 3.09
     - 1.00
     - 0.59
     - 1.00
     -

Every measured size misses its target, and 1-, 2- and 3-beat TLPs also fall below the Gen4 x4 link
rate. The short sizes are held back by the link write cap above, which is a property of the late
next links and not of the RTL alone. The cycle model of the change gives about 0.31, 0.62 and 0.61
for 1, 2 and 3 beats, close to the cap. The 3-beat stream also showed a gap of 9 cycles inside a TLP
on port 0, over the bound of 8. At 17 beats the limit is reads that lose to another read of their
pair, since a pair serves one read per cycle. In its unit testbench the buffer manager sustains 93%,
96% and 100% of port rate with 7, 8 and 9 banks and 17-beat TLPs on all six ports, and the whole
core reaches 93.6% with 8 banks. We keep 8 banks. The 9-bank build has not been run on the whole
core. With 7 banks the last pair holds a single bank, so the buffer has 7 cell accesses per cycle
against the 6.5 planned. With 9 banks a fifth pair adds a fifth link write port, which raises the
link write cap by a quarter (0.42, 0.83 and 0.83 beats per cycle at 1, 2 and 3 beats), still short
of the target at 1 and 2 beats.

The drive-shelf mix (256-byte writes and completions of 17 beats with the 1-beat reads that go
with them) needs about 3.23 cells per cycle at full rate, within the 3.25 planned. The sustained
workload (``workload`` run) offers one beat per cycle on every ingress, spread so that every
egress is offered one beat per cycle, with 256-byte memory writes, 256-byte completions and
1-beat memory reads and ample credits. It prints ``port_rate_pct``, the lowest egress port's beats
per cycle over the window after warm-up, which must be at least 99.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - egress port
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - ``workload`` rate (%)
     - 98.3
     - 93.1
     - 91.9
     - 97.8
     - 93.8
     - 91.1

``port_rate_pct`` is 91.1 against the target of 99, a miss. We attribute it to the two limits
above: the 1-beat reads pay the second link write on every cell, and the 17-beat TLPs meet the
read limit of the pairs. The same run also
counts 24 idle cycles inside TLPs on port 5, over the 1% bound.

Cell placement and links
------------------------

Placement keeps the writes of one cycle in distinct banks and link memories, after the memory
assignment of the sliding-window switch ("Switch Architecture for Efficient Transfer of
High-Volume Data in Distributed Computing Environment", Section III.A, the Temp array). We choose
each cell's bank in the cycle it is written, among the banks that no read of that cycle uses.

* ``swc_bm_alloc`` keeps one free row ready in every bank and ranks the pairs by the free count of
  their better bank, ties going to the lower pair. The ranking is registered, so placement uses a
  one-cycle-old ranking.
* Reads are granted first (see Read arbitration).
* The ingress FIFO head cells are matched to pairs from registers and the head fields alone.
  Cells that write a link entry go first and take pairs whose link port is free, and among each
  group the ingresses take turns in a rotating order. The pairs are offered in rank order.
* The bank within the pair is settled after the read grants. If the pair is read, the write takes
  the other bank. If that bank has no free row, or the cell writes a link entry and its row equals
  the read row, the write is cancelled late and the cell stays in the FIFO. If the pair is not
  read, the bank with more free cells is written.
* At most one first cell per queue is written per cycle. A first cell also waits while the last
  cell of the queue's open TLP is at the head of its ingress FIFO, so that the tail never closes
  in the cycle that names its successor.

Link entries are written in two ways.

* Own entry. A first cell writes src, replaced, replaced_data and the stamp into its own pair in
  the cycle of the cell write. A last cell whose successor is already known (below) writes its
  next field in the same way.
* Late next. Every other next field is written into the predecessor's pair from a pending slot of
  the writing ingress. The predecessor is the ingress's previous cell of the same TLP, or for a
  first cell the last cell of the queue's previous TLP. Each ingress has two slots. A late next
  waits at least one cycle in its slot, so it is written at least one cycle after its successor's
  cell. One slot per pair is scheduled per cycle from registers alone, and it holds that pair's
  link port ahead of the cells of the cycle. An ingress writes a cell only when one of its slots
  is empty or empties in the same cycle.

When a first cell is written while the queue's previous TLP is still open at another ingress, its
address is kept with that ingress (``successor``) and written as the next field of the open TLP's
last cell, together with that cell.

Every next field that is written is broadcast to all six egresses one cycle after the link write,
on ``lw_valid``, ``lw_cell`` and ``lw_next`` per pair. The buffer manager also keeps a next-valid
map of one bit per cell, set from the broadcast and cleared when the cell is freed. It is looked
up at the registered read row and returned as ``rd_next_valid`` with the read data. A read and a
link write of one row never share a cycle, so the lookup covers every link write up to the read,
and the broadcast covers every later one. ``rd_written`` is tied to 1, because an egress only asks
for a cell that it learned from ``tlp_new_addr``, from a valid next field or from the broadcast,
all of which come after the cell's write.

Queue tails
-----------

An egress frees a cell only when it holds both the cell's data and its next field, so that no late
next can land in a cell that has been given out again. The last cell of a queue therefore stays
allocated until the queue's next TLP arrives and names it. Admission keeps 18 cells out of the
shared count for these tails, one per queue. After reset every queue is empty and every cell is
free, and each egress class learns its first cell from ``tlp_new_addr``.

Why the design moved away from allocation ahead
------------------------------------------------

Revision A of this design fixed each cell's bank one cell ahead, against a write-slot table of
the pairs claimed for each write cycle, gave writes priority over reads, and kept one reserve cell
per queue so that every link entry could be written complete with its cell. A written-cell map
guarded reads that overtook their ingress. A cycle model of the buffer showed that this reached
only about 68% of port rate per egress with 17-beat TLPs on all six ports (61% with 7 banks),
because a read lost to a write in its bank in about 40% of cycles while a pair serves one read per
cycle. Revision B, the current design, chooses the bank at write time among the banks that no
read uses, with reads first, six staging cells per egress and a four-cell ingress FIFO. It
reached about 99% in the same model (97% with 7 banks). The cost is the late next field with its
broadcast, a second link write for every first cell, and the 18 cells held at the queue tails.

The RTL of revision B misses the rate targets (Access budget and rate held). Revision C, which
meets them in the cycle model with 8 banks, is specified in ``doc/revision_c.rst`` and is not yet
the RTL.

Admission, credit pools and dynamic thresholds
----------------------------------------------

Ingress flow control toward each link partner uses PCIe credits, which the core releases on
``pN_rel_*`` as the TLPs leave the buffer. Each port has a pool of cells for non-posted TLPs and
one for completions, set by registers to cover the credits that its link layer advertises
(defaults 6 and 24 cells). A non-posted or completion TLP is admitted while its port's pool has
room for its cells. Since the link partner stays within the advertised credits, such a TLP never
waits at the ingress for room.

A pool covers h header credits and d data credits when it holds at least h + floor(d/2) cells,
because a TLP with k data credits has 1 + k beats and therefore ceil((1+k)/2) cells. A TLP with at
most one data credit takes one cell, so a non-posted pool needs only h cells when no request
carries more than 4 DW, which holds for every non-posted type except AtomicOps. The defaults fit
6 non-posted header credits with any data credits under that condition, and 8 completion header
credits with 32 data credits.

Posted TLPs share the rest of the buffer by dynamic thresholds, after Choudhury and Hahne
("Dynamic Queue Length Thresholds for Shared-Memory Packet Switches"). Let

   free_shared = 64 x NUM_BANKS - 18 - sum over ports of max(np_pool, np_used) - sum over ports
   of max(cpl_pool, cpl_used) - posted cells in use.

The 18 cells are the queue tails.

A posted TLP of n cells to queue q is admitted when n <= free_shared and either
len(q) + n <= alpha x free_shared or q is empty. The first term matters for alpha above 1: two
posted requests judged in one cycle could otherwise each pass the alpha term against room for
only one (a counterexample of the message model, covered by the ``threshold`` run). Alpha is a power of two from 1/4 to 4 (default 1), compared
exactly. The cells count as used from admission until the egress has read the TLP's last cell,
so an admitted TLP always finishes. A posted TLP that is refused waits at the head of its
ingress FIFO (and the TLPs behind it wait too), which PCIe allows.

A first cell is judged one cycle after it reaches the head of its ingress FIFO, from registered
head fields, and can be written in the cycle after the decision. Several requests in one cycle
are judged together. The posted request nearest the round-robin pointer is judged against
free_shared less the cells admitted in the previous cycle that are not yet counted. Every other
posted request is judged against free_shared less the cells of all other posted requests of the
cycle. At most one
TLP per queue is admitted per cycle, and none while the queue's previous admission is not yet
counted. With the defaults and 8 banks, free_shared is 494 - 180 = 314 cells when the buffer is
empty. At alpha = 1/4 one queue may then hold 78 posted cells, more than a maximum-size TLP of 17.

Credit release
--------------

* A forwarded TLP releases one header credit and ceil(length/4) data credits of its class when the
  egress has read its last cell. The release does not wait for the free of that cell, which is
  held until the queue's next TLP arrives.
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
with the src, replaced and stamp fields of its link entry. A returned credit can then start a
waiting TLP two cycles later. A TLP is picked when its head register is full, its credits cover
one header credit and ceil(length/4) data credits, and the ordering rules allow it. Among
eligible classes the pick is round robin. The pick takes the credits from the counters and moves
the head cell into the staging cells, six cells that hold only cells of TLPs the scheduler has
committed to send. The TLP's cell count and the beats of its last cell come from the header
length. Its other cells are read into staging as room allows, and tx streams beats from the
staging front.

A following TLP is never read ahead into staging. A blocked read request therefore cannot hold
staging room that a posted TLP needs to pass it. The next TLP is picked once every cell of the
committed TLP has been read into staging. Beat 0 of a TLP of several cells stays in staging until
its second cell is staged or arriving, so that a late continuation read idles tx between TLPs
rather than inside one.

Class chains
------------

Each class follows its queue through a chain pointer and a count of waiting TLPs, which
``tlp_new`` raises.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - state
     - meaning
   * - EMPTY
     - after reset, until the class's first ``tlp_new``, whose ``tlp_new_addr`` it takes
   * - KNOWN
     - the address of the class's next first cell
   * - AWAIT
     - the address of a cell whose next field was not valid when it was read. The egress watches
       the broadcast from the cycle of ``rd_valid`` on and takes ``lw_next`` when ``lw_cell``
       matches.

A held flag marks a pointer that lies inside the head TLP, at its second cell. It passes to the
continuation at the pick and comes back with the next field of the TLP's last cell. The
broadcast is registered on entry, because it is decided after the reads of its cycle and would
otherwise close a loop through the read address.

A class refills its head register from its pointer while TLPs are waiting. When a head cell that
ends a TLP arrives with a valid next field, that field drives the refill read of the class's next
head in the same cycle (the head chase). The header decode is too slow for this path, so each
class keeps a one-cell guess, set when its last head fitted in one cell. A wrong guess reads the
head's second cell, which is dropped. The continuation chase works the same way: the next field
read at edge n drives the read address for edge n+1, so an egress can read one cell per cycle,
twice what one port needs, and a read lost to another egress is made up. When the next field is
not yet valid, the chase waits for the broadcast.

Frees and done
--------------

A cell is freed only when the egress holds both its data and its next field, from the read or from
the broadcast. Frees pass through a free queue of six entries and leave one per cycle. The done
event (``done_*``) and the credit release of a TLP follow the data of its last cell, not its
free, because the free of a last cell waits for the queue's next TLP.

tx_valid may drop inside a TLP when a continuation read waits for its next field or loses its
pair to another egress. With rx free of gaps, idle cycles inside TLPs must stay below 1% of the
beats sent on every port, and no single gap may exceed 8 cycles. The ``bankstress`` run fills the
buffer from every ingress while no egress may send, then releases every egress in one cycle.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``bankstress``
     - target
     - measured
   * - lowest egress rate
     - no bound
     - 93%
   * - idle cycles inside TLPs
     - below 1% of beats on every port
     - over 1% on ports 1, 2, 4 and 5 (16 to 20 cycles against about 1,310 beats)
   * - longest gap inside a TLP
     - 8 cycles
     - 3 cycles

The idle bound is missed. The idle cycles come from continuation reads that lose their pair to
another egress, and from reads of cells still being written, whose next field is pending.

Read arbitration
----------------

Each egress offers up to two reads per cycle: candidate 0 continues the TLP it is sending and
candidate 1 refills a class head. Reads are arbitrated per pair before any write of the cycle, so
a request depends only on its own address. First, round robin among candidate-0 requests to the
pair. Second, for pairs still free, round robin among candidate-1 requests of egresses that won
nothing in the first round. An egress is granted at most one read per cycle, and its data, link
and ``rd_next_valid`` arrive one cycle after the grant.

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
egress counts posted picks, and a non-posted or completion TLP without a pass right may be picked
only when the posted pick count has reached its stamp (modulo 2^16, compared by the sign of the
difference). TLPs from one ingress keep their arrival order, because the cell FIFO is in order.
TLPs from different ingresses have no defined order among themselves. All traffic classes share
one virtual channel.

Credits to start and back-to-back TLPs
--------------------------------------

A credit beat on ``pN_cr_*`` is registered at edge n. The pick at edge n+1 already counts it and
moves the head cell to staging, and beat 0 is in the tx register at edge n+2. So a returned credit
starts a waiting TLP two cycles after it is presented, provided the TLP's head register was full
and tx was idle. The credit counters, the pick, the head registers, the staging cells and the tx
register are one unit (``swc_egress``) placed as one block, with no register between the pick and
the tx register. The tx register drives the pins directly, and the port's output budget covers the
route. While no TLP is being read, the second cell of the head most likely to be picked is read
one cycle early, so the two cycles also hold for TLPs of several cells. The ``latency`` run
measures ``credit_start_cycles`` at 2 for every class.

Back-to-back TLPs of one class must leave no idle cycle on tx when their cells and credits allow.
The design misses this for one-cell TLPs. The ``smalltlp`` run sends back-to-back TLPs of one
class on one port and measures 32.4% of port rate for 1-beat TLPs and 65% for 2-beat TLPs,
against 99%. A one-cell head arrives with a valid next field only if the next TLP's first cell was
named more than a cycle before the read. The late next is written at least one cycle after the
successor's cell and reaches the egress one cycle later through the broadcast, so a class read
close behind its writer waits in AWAIT and gets about one TLP every three cycles.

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
  to Type 0 (type 00101 to 00100) when the bus equals that drive's secondary bus.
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
completion is in its cell FIFO, so one request per host is outstanding. Completions that the
switch generates carry completer ID {primary bus of the answering bridge, device, function 0},
with device 0 for a host bridge and the port number for a drive bridge.

Routing registers are read at header decode. A TLP routed before a register write keeps its
route, and a TLP decoded after it uses the new value.

Latency budget
==============

Edge 0 is the core_clk edge at which beat 0 of a TLP transfers at the rx pins. The table gives
the uncontended path of a 1-beat TLP into an empty queue, to an idle egress with credits.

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
     - admission request registered from the head fields
   * - 4
     - buffer manager
     - admission decision registered
   * - 5
     - buffer manager, bank pair
     - cell and own link entry written, FIFO pops, ``tlp_new`` and ``tlp_new_addr`` registered
   * - 6
     - egress
     - waiting count and chain pointer registered
   * - 7
     - egress, buffer manager
     - head refill granted, bank and link memory read
   * - 8
     - egress
     - cell and link fields in the class head register
   * - 9
     - egress
     - pick registered, head cell in staging
   * - 10
     - egress
     - beat 0 in the tx register, tx_valid and tx_sop at the pins

A 2-beat TLP completes its cell one edge later and takes 11 cycles. A TLP of several cells takes
13, because its beat 0 waits until the second cell is staged or arriving, and the address of the
second cell reaches the egress through a late next field. The ``latency`` run prints the worst case
as ``cut_through_cycles`` and the credit path as ``credit_start_cycles``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ``latency`` run
     - beats
     - measured (cycles)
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
     - 3, 5, 17, 33
     - 13
     - 13
   * - credit to start, every class
     -
     - 2
     - 2

Both figures pass, but TLPs of several cells now use the whole budget. No stage is left for
placement to add a register in the route compare or after either crossbar.

Reset
=====

``core_rst_n`` is the only reset. Its assertion is asynchronous at the synchronizer
(``swc_reset_sync``), and its release passes two core_clk flops. Every unit registers the
synchronized reset once and resets synchronously.

When core_rst_n falls, rx_ready of every port is low from the next core_clk edge. Every unit is
in reset from the second edge. tx_valid and rel_valid are then low, and returned credits are
ignored. A reset discards everything in flight, with no completion for requests that were inside
the core:

* every queue, the cell FIFOs, head registers, staging cells, class chains and free queues, and
  the pending late nexts
* the free map, which restarts with every cell free, and the next-valid map, which restarts clear
* egress credit counters, which restart at zero
* release accumulators, so unreleased credits are lost
* pool and threshold use counts, posted stamps and pick counts
* bridge registers, switch registers and drop counters, which return to their reset values

Bank and link memory contents are not cleared. After reset an egress reads only cells announced
by ``tlp_new_addr``, and it uses a next field only when the next-valid map or the broadcast shows
that it was written since reset. The pass-through has no reset. It keeps forwarding during and
after a reset of the core.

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

One full load takes L group edges of 10 ns each, L being the longest chain. The frozen RTL has
32,619 flops, all of them scan registers except the four of the reset synchronizer and the phase
counter. The groups hold 8,139, 8,236, 8,101 and 8,139 registers (within 1.7%), in chains of
2,025 to 2,059, so a load takes about 20.6 us.

Cell count
==========

Synthesis of the frozen RTL gives 112,357 cells, 111,700 without buffers and ties, and 32,619
flops. The plan assumed about 52,000 cells and 18,000 flops, and the ceiling is 104,000 cells,
so the core misses its cell count by about 7,700 cells. The table gives the units before the
trim described below, from a synthesis that keeps the hierarchy.

.. list-table::
   :header-rows: 1
   :widths: 40 10 16 14 20

   * - unit
     - count
     - cells
     - flops
     - inverters
   * - egress
     - 6
     - 44,310
     - 17,862
     - 6,948
   * - crossbars (core level)
     - 1
     - 20,883
     - 0
     - 4,802
   * - ingress, without credit release
     - 6
     - 17,023
     - 8,622
     - 1,939
   * - credit release
     - 6
     - 6,652
     - 1,566
     - 1,143
   * - buffer manager (all parts)
     - 1
     - 20,243
     - 3,035
     - 3,842
   * - bridge registers
     - 1
     - 4,214
     - 1,196
     - 722
   * - bank pair read select
     - 4
     - 3,748
     - 4
     - 102
   * - pass-through
     - 2
     - 1,536
     - 1,024
     - 512

The flops come mostly from cell-wide registers. Each egress holds nine 256-bit cells (six staging
and three head cells) and each ingress a FIFO of four, about 20,000 flops in cell registers alone.
Every ASAP7 scan-capable flop has only a QN output, so a flop whose output feeds true logic brings
an inverter. The trim holds such registers inverted where the next stage can read QN directly,
picks the egress tx beat with one 12-way select, compares each ingress address once per window,
and registers the late-next broadcast and the release amounts once in the buffer manager. It
saved about 7,000 cells with the same bench results. Fewer staging cells or FIFO entries lose
rate (a workload rate of 90.5% with five staging cells and 87.1% with three FIFO entries), and
the bank count does not move the count. The remaining miss is open.

Floorplan
=========

Outline
-------

The outline is a rectangle 1.6:1, long east-west, at 48% starting utilization (standard cells,
tap cells and macros over the core area). It was fixed at RTL freeze from the synthesized area
of the frozen RTL, with every register counted as the scan flop that replaces it, and it stays
fixed from then on. ``make outline`` derives it from the netlist.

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
  and the egress chase logic, and with the outer two in the side channels those paths were the
  worst of the first placement (run R1 in ``runs/``: moving them took placed TNS from -32.8 ns
  to -7.3 ns and WNS from -124 ps to -86 ps on the same netlist).
* Every macro has its pins on one long edge (the west edge in R0). West columns are mirrored (MY)
  so that their pins face east. South banks are flipped again about x (R180 in the west, MX in
  the east), so that the read-data pins of both banks of a column meet at mid-height.
* The central channel holds both crossbars, the buffer manager, the cell-wide parts of every
  ingress (cell FIFOs) and egress (head and staging cells) and the four link memories. The side
  channels hold the outer pairs' read select and the hold buffers of their bank inputs.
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

The router uses M2 to M7 for signals, with M1 left to the cells, and M8 and M9 carry power.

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
   * - outer pair's bank write port (256 data, 8 control) and read port (256 data after the read
       select in the side channel, 8 control)
     - 528
   * - pass-through, 256 each way
     - 512
   * - scan, clocks, reset and test control
     - 37
   * - total
     - 1,523

The worst cut needs 34% of its usable tracks. The link memories sit in the central channel, so
their ports cross no bank column. A cut through an outer column carries the pass-through, the test
pins and at most 162 pins of the two corner ports, about 711 wires. Cuts through the channels have
every layer and are not limiting.

The routed R5 design crosses the middle of the pair 0 column with 2,445 nets in 2,714 wire
segments: 588 on M2, 931 on M4 and 563 on M6 in the bands, and 632 on M6 over the banks. That is
60% of the usable tracks, and 67% over the banks. The middle of the pair 1 column carries 2,091
segments. Beyond the wires of the table, the west cut carries 532 nets of the buffer manager,
which the placer spread along the south band under the bank columns, and wiring of egress units 0
and 3, which it placed partly in the g2 channel and over the pair 0 column. Global routing of R5
had 1,589 grid edges over the derated capacity and none over the raw capacity.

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
route the paths into the banks were the longest in the design (write placement and pending cells
into the bank address, enable and data, and the next-cell chase from the link memories), 65 ps
short, while bank read data had about 180 ps to spare. The lag also widens the hold margin of the
bank inputs. The flow variables ``BANK_CLOCK_LEAD`` (-2) and ``LINK_CLOCK_LEAD`` (0) set these
offsets in buffer stages.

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

* Next-cell chase: link memory clock to output (240 ps with the 10% derate), pair half select,
  read crossbar, egress address select, both read arbitration rounds, then the bank choice, late
  cancel and same-row compare of the pair's write, and macro address and enable setup (50 ps).
  About 850 ps remains for logic and wire.
* Write placement: the pair match runs from registers and the FIFO head fields, so that only the
  bank choice and the late cancel wait for the read grants. The write crossbar select and macro
  data setup (50 ps) follow, about 1,040 ps after the register clock to output.
* Late next scheduling, from registers only, and its same-row check against the read grants.
* Credit to start: credit register, counter sum and compare, round robin, head-cell select into
  staging.
* Read crossbar: bank clock to output (240 ps derated), pair select, crossbar into the head and
  staging registers.
* Pair ranking, registered so that placement uses a one-cycle-old ranking.
* Synchronous reset fan-out, one register stage per unit.

LVT is the main flavour, with SLVT at most 28% of the cells. The placed-timing target before
routing is WNS no worse than -59 ps (5% of the period) at SS with scan flops, clock gates, 5% OCV
and the uncertainty in. Every macro data input needs about 50 ps of hold at each corner. The SRAM
clock latency is planned against that hold and the read path.

Protocol models
===============

The ordering, credit-pool and buffer protocol is model-checked in Murphi at the smallest size at
which requests collide. ``model/swc_messages.m`` checks the messages (ordering, credit pools,
thresholds, deadlock), and any message that a state does not expect is an error.
``model/swc_pipeline.m`` checks the buffer manager pipeline cycle by cycle, with only the stalls
and bypasses stated here. ``make model`` runs both outside CI. What each model leaves out to stay
under five minutes is listed in the model file.

Both models still describe revision A of the buffer manager. The pipeline model has the
write-slot table, queue reserves, a three-cell FIFO and three staging cells, and the message
model counts queue reserves. Placement at write time, the late next fields with their pending
slots, the broadcast and the held queue tails are not model-checked yet. Until the models follow
this specification, the testbench runs are the only check of these rules.

