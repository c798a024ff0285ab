============================
swc_core buffer, revision C
============================

Revision C is the proposed next design of the shared buffer and egress. It answers the rate misses
of revision B (``workload``, ``bankstress``, ``sizes`` and ``smalltlp``) and was derived in the
cycle model ``model/buffer_cycle.py`` (``make buffer-model``), which meets every rate target with
8 banks. It is not the RTL on main: the RTL, the testbench figures and every layout figure of the
README are those of revision B. An RTL of revision C, kept apart from the frozen RTL, passes all
twelve testbench runs (``workload`` 99.3%, ``sizes`` 57.6, 99.8, 85.0 and 99.3%, ``smalltlp``
100%, no ``bankstress`` port over 1% idle, cut-through at most 12 cycles). Its synthesis gives
204,716 cells with 42,112 flops and meets the clock by 5 ps in the synthesis estimate, and its
netlist is proved equal to it. It has not been laid out in the fixed outline, and the design review
of this specification (rows RC-1 to RC-16 in the design review) has open serious findings that
were not yet checked against it. Both must close before revision C replaces revision B.

Buffer
======


Revision C is the next buffer design. The frozen RTL is revision B, which doc/plan.rst
describes. Revision C keeps the memories, the cell address, reads ahead of writes in every
cycle, the bank choice after the read grants, the same-row rule, the link-write broadcast and the
held queue tails. It changes the following.

* Every cell costs exactly one link write. A link entry describes the cell that its next field
  names, so a first cell writes no entry of its own.
* Each queue is two interleaved chains. The entry of cell k of a queue names cell k+2 of the
  same queue, counted across TLP boundaries in queue order.
* Each bank is read on its own. A pair serves up to two cell reads per cycle, one per bank, and
  at most one of them reads the link memory. A read needs the link memory only when its egress
  does not hold the entry of the cell and the entry was already written when the egress learned
  the cell.
* Reads are ranked by how soon their egress runs dry and are matched to banks in two
  grant-accept iterations.
* Admission judges a first cell when it enters the ingress FIFO, and the FIFO holds six cells.
* Egress chain pointers are registers. They take a next field from the read data one cycle after
  the grant, and from the broadcast in the cycle it arrives.

Revision C is specified for 8 banks. With 7 or 9 banks the odd pair holds one bank and serves one
read per cycle, and nothing else changes.

Pair resources (revision C)
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 26 18 56

   * - resource of pair p
     - per cycle
     - taken by
   * - bank 2p
     - one access
     - one cell read, or the cell write of the pair
   * - bank 2p+1
     - one access
     - one cell read, or the cell write of the pair
   * - link memory read port
     - one row
     - the one cell read of the pair that needs its entry
   * - link memory write port
     - one row, one masked half
     - a link write from a slot, or the own entry of a cell written in the pair
   * - write crossbar port
     - one cell
     - the cell write of the pair

A pair therefore does two reads, or one read and one write, or one write, in its banks. The
same-row rule now concerns the link read only. A link write whose row equals the link-read row of
its pair is not issued in that cycle, and a read that takes no entry never blocks a link write.
The read crossbar joins the bank read ports (8 with 8 banks) to the six egresses.

Link entry (revision C)
-----------------------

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
     - named cell is a first cell: a completion written in place of a request
   * - [14]
     - replaced_data
     - named cell is a first cell: the replaced request carried data
   * - [15]
     - first
     - the named cell is the first cell of a TLP
   * - [31:16]
     - stamp
     - named cell is the first cell of a non-posted or completion TLP: its posted-order stamp

Bits [31:10] are the info of the named cell and are zero when it is not a first cell. The length
of a TLP is taken from its header in the first cell, as before.

Link writes (revision C)
------------------------

When cell c of queue q is written, its entry goes into its predecessor p, the cell two places
before c in queue order. Queue order runs TLP by TLP in the order of their first-cell writes.

* For cell k of a TLP with k at least 2, p is cell k-2 of the same TLP, written earlier by the
  same ingress.
* For cell 0 or 1 of a TLP, p is the second-to-last or the last cell of the queue before the TLP.
  With one-cell TLPs this may be a cell of the TLP before the previous one.
* After reset the first two cells of a queue have no predecessor and are announced on
  ``chain_new`` instead.

The buffer manager keeps, per queue, the last two cells in queue order and the ingress and
remaining cell count of its open TLP (first cell written, last not yet), and per ingress the last
two cells it wrote of its current TLP. The entry is written in one of two ways.

* Slot. If p is written, the entry (p, c and the info of c) goes into a link slot of the
  ingress that wrote c. A slot is written into p's pair at least one cycle after c. Each ingress
  has two slots. One slot per pair is scheduled per cycle from registers, the oldest slot of each
  ingress first, ingresses in rotating order, and it holds the link write port of that pair. A
  slot whose row is read in its pair in that cycle stays for another cycle. An ingress writes a
  cell only when one of its slots is empty or empties in the same cycle.
* Hand-off. If p is one of the last two cells of an open TLP at another ingress and is not yet
  written, the address and info of c go into that ingress's successor register
  (``successor_0`` for its TLP's second-to-last cell, ``successor_1`` for its last cell). The
  entry is then written as the own entry of p, into p's own pair in the cycle p is written. Such
  a cell takes only a pair whose link write port no slot holds. An open TLP owes at most two
  entries, because only its last two cells can be predecessors of a later TLP.

A cell whose predecessor is unwritten and at the head of another ingress FIFO waits, so that the
choice between slot and hand-off is always made from registers. This replaces the rule of
revision B that a first cell waits while the last cell of the queue's open TLP is at a FIFO head.
A cell written in the current cycle gets its bank and row late in the cycle. Held addresses that
name it keep its pair and a fresh flag and are completed in the next cycle, as in revision B.

In steady traffic every cell costs one link write, so the link write cap of revision B
(4b / (6(n+1))) becomes the cell write cap 4b / (6n).

The entry-written map holds one bit per cell. The bit is set at the end of the cycle in which the
cell's own entry is written and cleared when the cell is freed. It gives ``rd_next_valid``,
looked up at the registered row of every link read, and ``lw_named_written``, looked up for the
named cell of every scheduled link write from the slot registers. A named cell whose entry is
written by another pair in the same cycle also counts as written.

Every link write of cycle L is broadcast to all six egresses in cycle L+1 from registers in the
buffer manager, on ``lw_valid``, ``lw_cell`` (p), ``lw_next`` (c), ``lw_info`` (bits [31:10] of
the entry) and ``lw_named_written`` per pair.

Placement (revision C)
----------------------

The pair of every FIFO head cell is matched from registers, before the read grants.

* Cells that write their own entry (hand-off) go first and take only pairs whose link write port
  is free. The other cells follow. Within each group the ingresses take turns in rotating order.
* Pairs are offered in this order: not the pair of the previous cell of the same TLP, then the
  free count of the better bank from the registered ranking, ties to the lower pair.
* Each pair takes at most one cell, and at most one first cell per queue is written per cycle.

After the read grants the bank is settled. The cell takes a bank of its pair that no read uses
and that has a free row, the one with more free rows if both qualify. If neither qualifies, or
the cell writes its own entry and its row equals the link-read row of the pair, the write is
cancelled late and the cell stays at the head of its FIFO. The pair stays taken for that cycle.

The read-cycle booking of the first revision C draft is dropped, because once reads are per bank
it gains nothing in the model (see Model figures).

Admission (revision C)
----------------------

* In the first cycle a first cell is in its ingress FIFO slot, the ingress asserts ``adm_valid``
  with the cell's egress, class and cell count, driven from the slot registers. The buffer manager
  registers the request into an admission queue of that ingress, six entries deep.
* Every cycle the buffer manager judges the oldest undecided request of each ingress, from
  registers and by the rules of revision B (pools for non-posted and completion TLPs, dynamic
  thresholds for posted TLPs), and registers the decision. A refused posted request is judged
  again in the next cycle, and the requests behind it wait.
* A first cell at the FIFO head is written only when its request is admitted. The earliest write
  is therefore two cycles after it entered the FIFO, the same as in revision B for a cell that
  enters an empty FIFO. Other cells need no admission.
* Requests of several ingresses are judged together as in revision B. The cells admitted in the
  previous cycle are subtracted from free_shared through the registered term of revision B, so a
  queue may admit one TLP in every cycle.
* free_shared sets 36 cells aside for the queue tails, two per queue (see Queue tails and frees),
  instead of 18.

Reads (revision C)
------------------

Every egress presents up to three read requests per cycle, each with its address and a need-link
bit. Bits 0 and 1 carry the next two unread cells of the TLP being read, or of the head about to
be picked (bit 0 the older in queue order), and bit 2 a head refill (see Revision C egress). The
egress also presents two state bits from which every request gets a rank.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - rank
     - requests
   * - 0
     - bits 0 and 1 of an egress with ``rd_urgent`` set (four beats or fewer staged or in flight)
   * - 1
     - bit 2 of an egress with ``rd_dry`` set (nothing staged or in flight)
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
2. Accept. Each egress accepts its offer of lowest rank, then of lowest request bit. The accepted
   requests are granted and take their bank and, if needed, their link read port.

The second iteration repeats both steps for egresses without a grant and the resources still
free. An egress gets at most one grant per cycle. The rotating order starts one egress later in
every cycle, as in revision B. A grant in cycle n reads the bank (and the link memory if needed)
at the edge that ends cycle n, and the cell reaches the egress in cycle n+1. The cell writes of the
cycle then settle their banks (see Placement).

Queue tails and frees (revision C)
----------------------------------

An egress frees a cell when it holds both the cell's data and the cell's own entry, from a link
read with ``rd_next_valid`` set, from an entry held off the broadcast, or from the broadcast that
resolves an awaiting pointer. No link write can then land in a cell that has been given out
again. Because an entry names the cell two places on, the last two cells of every queue stay
allocated until the next two cells of the queue are written and their entries broadcast. The 18
queues hold at most 36 such cells, and admission sets them aside. Frees leave the egress through
the free queue of revision B, one per cycle.

Interfaces (revision C)
-----------------------

Signals are per ingress or per egress unless marked per pair or per class. Cycle n is the cycle of
the cell write, the read grant or the link write. A signal valid in cycle n+1 comes from a register
loaded at the edge that ends cycle n.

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
     - the FIFO head holds a complete cell, from registers, as in revision B
   * - ``wcell_egress``, ``wcell_class``, ``wcell_cells``
     - 3, 2, 5
     - to manager
     - head fields, as in revision B. The manager takes the cell count of an open TLP from its
       first cell.
   * - ``wcell_replaced``, ``wcell_replaced_data``
     - 1, 1
     - to manager
     - head fields of a first cell, as in revision B
   * - ``wcell_data``
     - 256
     - to write crossbar
     - the head cell
   * - ``wcell_pop``
     - 1
     - to ingress
     - the head cell is written in this cycle, late in the cycle after the read grants
   * - ``adm_valid``
     - 1
     - to manager
     - a first cell is in its FIFO slot for the first cycle, from the slot registers
   * - ``adm_egress``, ``adm_class``, ``adm_cells``
     - 3, 2, 5
     - to manager
     - its egress, class and cell count, with ``adm_valid``

Buffer manager to egress, per egress:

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
     - per class, a first cell of this egress was written in cycle n, valid in cycle n+1. It only
       raises the count of waiting TLPs.
   * - ``chain_new``
     - 3
     - to egress
     - per class, one of the first two cells of the queue since reset was written in cycle n,
       valid in cycle n+1
   * - ``chain_new_addr``
     - 3 x 10
     - to egress
     - per class, its address, with ``chain_new``
   * - ``chain_new_info``
     - 3 x 22
     - to egress
     - per class, its info (first, src, replaced, replaced_data, stamp as in the link entry)
   * - ``rd_req``
     - 3
     - to manager
     - request bits 0, 1 (class being read) and 2 (head refill), from registers in cycle n
   * - ``rd_addr``
     - 3 x 10
     - to manager
     - one address per request bit
   * - ``rd_link_need``
     - 3
     - to manager
     - per request bit, the read must also read the link entry
   * - ``rd_urgent``, ``rd_dry``
     - 1, 1
     - to manager
     - rank state (see Reads), from registers
   * - ``rd_gnt``
     - 3
     - to egress
     - the request granted in cycle n, late in cycle n
   * - ``rd_valid``, ``rd_which``
     - 1, 2
     - to egress
     - a request was granted in cycle n and which bit, valid in cycle n+1
   * - ``rd_data``
     - 256
     - to egress
     - the cell, with ``rd_valid``
   * - ``rd_link``
     - 32
     - to egress
     - the cell's link entry, with ``rd_valid``, meaningful only when the request needed it
   * - ``rd_next_valid``
     - 1
     - to egress
     - the entry was written before cycle n, with ``rd_valid`` (0 for a read without the link)
   * - ``lw_valid``, ``lw_cell``, ``lw_next``
     - 1, 10, 10 per pair
     - to egress
     - link write of cycle n into the entry of ``lw_cell``, naming ``lw_next``, valid in cycle n+1
   * - ``lw_info``
     - 22 per pair
     - to egress
     - bits [31:10] of that entry, with ``lw_valid``
   * - ``lw_named_written``
     - 1 per pair
     - to egress
     - the entry of ``lw_next`` was written before cycle n or by another pair in cycle n, with
       ``lw_valid``
   * - ``free_valid``, ``free_addr``
     - 1, 10
     - to manager
     - unchanged
   * - ``done_*``
     -
     - to manager
     - unchanged

``rd_written`` of revision B is removed. The read crossbar select becomes a bank number per
egress, and the manager drives per bank a read enable and row, and per pair a link read enable,
row and half.

Corner cases (revision C)
-------------------------

* Queue empty after reset. The first two cells written to a queue have no predecessor. The
  manager announces each on ``chain_new`` of its class, and the class's two pointers take them
  in turn with ``need`` clear, since their entries are written only after later cells. From the
  third cell on, every cell is named by an entry.
* A queue that drains later is not empty in this sense. Its last two cells stay allocated, both
  pointers of the class await their entries, and the next TLP's first two cells reach the egress
  on the broadcast of those entries. ``tlp_new`` only counts the TLP.
* Successor hand-off. If the first or second cell of a TLP Y is written while its predecessor,
  one of the last two cells of an open TLP X at another ingress, is not written, the entry waits
  in X's successor register and is written with that cell. A TLP of one cell can owe its entry to
  the cell after next, so both successor registers can be filled by different TLPs.
* A TLP of one cell. Its cell is first and last. The cells named by consecutive one-cell TLPs of a
  class alternate between the two chains, so the next first cell is known two cycles after the
  previous head read and one-cell TLPs of one class can leave every cycle.
* The tail cells held. See Queue tails and frees. The cells are counted as used until freed, and
  the credit release of a TLP still follows the read of its last cell.
* Ordering stamp. The manager computes the stamp when the first cell is written (posted first
  cells written earlier to that egress, modulo 2^16) and carries it with the cell's other info in
  the slot or successor register, into the entry that names the cell, and on ``lw_info`` or
  ``chain_new_info``. The egress holds it in the pointer and then in the head register, and
  compares it at the pick as in revision B.
* A granted read that is dropped (an early read whose pick does not come, or a head refill whose
  head is not picked) does not move its pointer.

Units that change (revision C)
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - unit
     - change
   * - ``swc_ingress``
     - six-cell FIFO, ``adm_valid`` and its fields when a first cell enters its slot
   * - ``swc_bm_admit``
     - a six-entry request queue per ingress, one decision per ingress per cycle, 36 tail cells
       set aside
   * - ``swc_bm_place``
     - pair match without the booking, hand-off cells first, the predecessor wait, the bank
       settled against per-bank reads and the link-read row
   * - ``swc_bm_link_write``
     - predecessor two places back, slots with the named cell's info, two successor registers per
       ingress, last two cells per queue and per ingress, ``lw_info`` and ``lw_named_written``
   * - ``swc_bm_next_map``
     - becomes the entry-written map, with one lookup per link read and one per link write
   * - ``swc_bm_read_arb``
     - per-bank grant-accept matching with ranks and the link read port per pair
   * - ``swc_buffer_mgr``
     - ``chain_new`` in place of ``tlp_new_addr``, per-bank read enables and rows
   * - ``swc_bank_pair``
     - both banks read at once, link read row separate from the bank rows, no read select
   * - ``swc_read_xbar``
     - bank read ports instead of pair read ports
   * - ``swc_egress``
     - six pointers with held entries, three requests with need bits and rank bits, staging
       slots by cell index, the early read of two cells, frees after the entry is held

Model figures (revision C)
--------------------------

``model/buffer_cycle.py`` is a cycle model of the buffer and the egress with the testbench's
traffic for ``workload``, ``sizes``, ``smalltlp`` (streams) and ``bankstress``, and a latency
run. ``make buffer-model`` prints every run for both revisions and requires revision C with 8
banks to meet every target and revision B to miss. The model differs from the RTL in these points:
cells are freed a fixed three cycles after their read, the egress credit and ordering checks are
reduced to credits, the one-cell guess of the head chase of revision B is left out, a slot is not
aged (RB-2), and the ready free row of a bank is its lowest free row. Every figure below is a model
figure in % of port rate unless marked RTL. ``--phase`` shifts the start of every port and
arbiter. The last column below, and the second figure of each pair in the table of weighed steps,
are the lowest over phases 0 to 5.

.. list-table::
   :header-rows: 1
   :widths: 28 9 21 21 21

   * - run
     - RTL, B, 8 banks
     - model B, 7 / 8 / 9 banks
     - model C, 7 / 8 / 9 banks
     - model C, 8 banks, lowest of six phases
   * - ``workload`` lowest egress (target 99)
     - 91.1
     - 83.8 / 87.2 / 98.0
     - 92.7 / 99.8 / 99.8
     - 99.5
   * - ``workload`` idle inside TLPs, worst port (below 1%)
     - 1.25
     - 3.1 / 2.1 / 0.7
     - 3.0 / 0.10 / 0.05
     - 0.20
   * - ``sizes`` 1 beat (target 53.6)
     - 27.5
     - 25.8 / 26.3 / 30.2
     - 50.7 / 56.7 / 59.0
     - 55.7
   * - ``sizes`` 2 beats (target 99)
     - 55.3
     - 50.8 / 52.8 / 60.2
     - 99.7 / 99.5 / 99.7
     - 99.5
   * - ``sizes`` 3 beats (target 80.4)
     - 55
     - 53.2 / 54.0 / 62.8
     - 76.0 / 82.0 / 85.3
     - 82.0
   * - ``sizes`` 17 beats (target 99)
     - 93.6
     - 86.2 / 93.3 / 99.5
     - 95.8 / 99.5 / 99.5
     - 99.3
   * - ``smalltlp`` 1-beat and 2-beat streams (link rate 46 and 77)
     - 32.4, 65
     - 33.4, 66.6
     - 100, 100
     - 100, 100
   * - ``bankstress`` ports over 1% idle
     - 1, 2, 4, 5
     - all / 2, 3, 4 / none
     - none / none / none
     - none
   * - longest gap inside a TLP, any run (bound 8 cycles)
     - 9
     - 9 / 4 / 3
     - 13 / 2 / 1
     - 3
   * - latency after reset, 1 / 2 / 3 / 17 beats (cycles, bound 13)
     - 10 / 11 / 13 / 13
     - 9 / 10 / 13 / 13
     - 9 / 10 / 10 / 10
     -
   * - latency after traffic, 1 / 2 / 3 / 17 beats (cycles, bound 13)
     -
     - 11 / 12 / 12 / 12
     - 10 / 11 / 11 / 11
     -

With 8 banks revision C meets every target of the model at every start phase. The margins are
small for 17-beat sizes (0.3 points) and 3-beat sizes (1.6 points). Revision B lands within about
four points of the RTL at phase 0 and closer on average (``workload`` 90.6 over six phases against
91.1). The model gives cut-through latency one cycle short of the RTL for TLPs of one cell and
equal for TLPs of several cells, so after traffic a 2-beat TLP may reach 12 cycles in the RTL,
within the bound of 13. With 7 banks the writes starve. Two reads in a pair leave it no bank for
the write, the ingress FIFOs fill and cut-through egresses wait for cells not yet written, which
gives the gap of 13 cycles. With 9 banks every target is met with margin.

The steps from the first draft of revision C were weighed in the model at 8 banks. The first
draft was measured again after the model was corrected to send staged cells in cell order (the
long gaps of the draft came from cells sent out of order).

.. list-table::
   :header-rows: 1
   :widths: 36 12 12 12 12 16

   * - scheme (8 banks, phase 0 / lowest of six)
     - ``workload``
     - ``sizes`` 1
     - ``sizes`` 3
     - ``sizes`` 17
     - ``bankstress`` ports over 1%, phases with any
   * - first draft (one read per pair, booking)
     - 96.8 / 94.2
     - 51.2 / 49.2
     - 73.7 / 70.2
     - 96.5 / 94.8
     - 0, 1 of 6
   * - reads per bank
     - 99.2 / 99.0
     - 57.3 / 55.5
     - 83.2 / 83.2
     - 99.5 / 99.3
     - 0, 1 of 6
   * - as above, skipping the link only for unwritten entries
     - 97.9 / 97.5
     - 51.0 / 48.5
     - 65.8 / 65.8
     - 99.2 / 99.0
     - 0, 1 of 6
   * - as above, skipping the link only for held entries
     - 96.3 / 96.3
     - 51.7 / 48.0
     - 77.0 / 76.7
     - 98.2 / 97.5
     - 0, 1 of 6
   * - reads per bank, ranked by urgency
     - 99.5 / 99.1
     - 57.0 / 55.7
     - 85.3 / 81.3
     - 99.3 / 99.3
     - 0, none
   * - and two grant-accept iterations
     - 99.5 / 99.3
     - 57.0 / 55.7
     - 85.3 / 81.3
     - 99.3 / 99.3
     - 0, none
   * - and no booking
     - 99.3 / 99.3
     - 57.0 / 55.7
     - 82.5 / 82.5
     - 99.5 / 99.2
     - 0, none
   * - and pointers loaded from the broadcast at once (revision C)
     - 99.8 / 99.5
     - 56.7 / 55.7
     - 82.0 / 82.0
     - 99.5 / 99.3
     - 0, none
   * - revision C, one grant-accept iteration
     - 96.4 / 95.3
     - 56.7 / 55.7
     - 84.5 / 82.3
     - 99.7 / 99.2
     - 6, 6 of 6
   * - revision C, one read per pair
     - 98.5 / 97.5
     - 52.0 / 50.7
     - 73.8 / 73.8
     - 98.2 / 97.8
     - 0, none
   * - revision C, a pair with a write serves one read
     - 98.7 / 98.4
     - 51.3 / 49.0
     - 77.0 / 76.0
     - 99.7 / 99.0
     - 0, none
   * - revision C, a cell named by a held entry always reads the link
     - 99.5 / 99.2
     - 52.7 / 52.5
     - 81.3 / 80.5
     - 98.3 / 98.3
     - 0, none
   * - revision C, head refills with continuations instead of ranks
     - 99.5 / 99.3
     - 56.2 / 54.5
     - 84.5 / 82.8
     - 99.7 / 99.3
     - 0, none
   * - revision C, three cells offered per continuation
     - 99.5 / 99.2
     - 56.7 / 55.7
     - 82.0 / 82.0
     - 99.2 / 99.2
     - 0, none
   * - revision C, eight-cell FIFO
     - 99.5 / 99.5
     - 56.7 / 55.7
     - 80.2 / 80.2
     - 99.5 / 99.3
     - 0, none
   * - revision C, four-cell FIFO
     - 98.5 / 98.5
     - 56.3 / 56.3
     - 84.5 / 83.0
     - 99.5 / 99.3
     - 0, none
   * - revision C, with booking
     - 99.6 / 99.3
     - 56.7 / 55.7
     - 82.8 / 82.8
     - 99.5 / 99.5
     - 0, none

``make buffer-model`` and ``--reasons N`` show why cycles are lost. For the first draft and for
revision C with 8 banks, idle tx cycles (all six ports over the measured window) and stalled rx
cycles count as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - cause, first draft / revision C
     - ``workload``
     - ``sizes`` 1
     - ``sizes`` 3
     - ``sizes`` 17
     - ``bankstress``
   * - tx idle, read lost to another egress
     - 166 / 3
     - 1,689 / 767
     - 408 / 74
     - 42 / 4
     - 147 / 34
   * - tx idle, next address not yet known (entry unwritten or on the broadcast)
     - 1 / 7
     - 7 / 587
     - 10 / 180
     - 0 / 3
     - 0 / 0
   * - tx idle, read latency (pick to first beat, chain of first cells)
     - 64 / 12
     - 4 / 165
     - 374 / 255
     - 10 / 1
     - 58 / 60
   * - rx stalled, write found no pair
     - 0 / 5
     - 27 / 790
     - 5 / 221
     - 0 / 0
     - 130 / 65
   * - rx stalled, both banks of the write pair read
     - 0 / 4
     - 0 / 293
     - 0 / 200
     - 0 / 0
     - 65 / 32
   * - rx stalled, link slots full
     - 0 / 1
     - 115 / 432
     - 105 / 80
     - 0 / 0
     - 3 / 10
   * - rx stalled, ingress credits (TLPs held between rx and release)
     - 0 / 0
     - 1,522 / 0
     - 351 / 0
     - 0 / 0
     - 0 / 0

In the first draft reads lost to another egress dominate, and the ingress credits run out behind
the slow egresses. In revision C the short sizes are held by the writes (six ingresses share four
write ports) and by cells read just behind their writer, whose successors are known only from
the broadcast. 1-beat TLPs cannot fill the port in any case, since their target is 54%.

Cost (revision C)
-----------------

Against the frozen RTL, estimated from the register counts:

.. list-table::
   :header-rows: 1
   :widths: 50 12 38

   * - change
     - flops
     - other logic
   * - ingress FIFO of six cells instead of four
     - +3,070
     - clock gates
   * - two chain pointers per class (69 bits each, 36 in all) instead of one pointer per class and
       the continuation pointer
     - +2,200
     - a second broadcast compare per pointer, about 2,500 cells
   * - link slots with the info of the named cell, two successor registers per ingress, the last
       two cells per queue and per ingress
     - +800
     -
   * - admission queues, six requests of 10 bits per ingress
     - +360
     - about 500 cells
   * - per-bank read arbiter with ranks and two iterations
     -
     - about 2,000 cells
   * - read crossbar from 8 bank ports instead of 4 pair ports
     -
     - about +3,800 cells, while the pair read select (3,748 cells) goes away
   * - ``lw_named_written``, one map lookup per pair
     - +5
     - about 3,000 cells
   * - booking table and next-read counters of the first draft, dropped
     - -100
     -

That is about 6,300 flops and 16,000 cells more, well under the ceiling of 224,000 cells. With the
outline fixed, utilization rises by about four points. The outer pairs send two read buses to the
central channel instead of one, which adds about 264 wires to the worst east-west cut (2,036 of
3,328 usable tracks, 61%).

The critical paths change as follows.

* Read arbitration now starts from registers (pointers, need bits, rank bits, the rotation), runs
  two grant-accept iterations and ends at the bank address and enable pins, with the bank choice
  and late cancel of the writes after it. The chase from link memory output to the bank address
  of revision B is gone.
* The link memory output now ends at the egress pointer registers, through the read crossbar.
* The broadcast runs from the buffer manager's registers through five compares per pointer into
  the pointer registers of all six egresses.

Why revision C
--------------

Revision B pays a second link write for every first cell, which caps 1- to 3-beat TLPs below the
Gen4 x4 link rate, and its pairs serve one read per cycle, so reads of different egresses collide
on the pair's single read port. Revision C writes one entry per cell, gives each egress two known
next cells per class, and reads each bank on its own. A read needs the pair's single link read
port only for stored cells whose entry the egress could not see on the broadcast, so behind the
writer a pair can serve two egresses at once. Ranking reads by the beats their egress has staged
gives the read to the egress that would go idle. The next field read now names a cell that is
needed two cells later, so the pointers can be registers and the chase from link memory output
to read address no longer has to close in one cycle.


Egress
======

Each class follows its queue with two chain pointers, one per interleaved chain, and a turn bit
that marks the pointer holding the older of the next two cells in queue order. The pointers of the
class being sent also serve its continuation, so an egress has six pointers and no separate
continuation pointer. Every pointer is a register.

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

States and loads
----------------

* EMPTY after reset. The first ``chain_new`` of the class loads the pointer at the turn bit, the
  second the other pointer, each KNOWN with ``chain_new_addr``, ``chain_new_info`` and need
  clear.
* A granted read of a KNOWN pointer's cell moves the pointer at the end of cycle n+1, where n is
  the grant cycle, so the named cell can be requested from cycle n+2:

  * with the link read and ``rd_next_valid`` set, to the next field and info of ``rd_link``, with
    need set,
  * without the link read and with held set, to held_next and held_info, with need equal to
    held_named_written,
  * otherwise to AWAIT on the cell read.

  A broadcast lane that shows the entry of the cell in the cycle of ``rd_valid`` counts as held
  for this move, so the pointer takes ``lw_next`` at once instead of waiting in AWAIT.

* An AWAIT pointer loads from a broadcast lane whose ``lw_cell`` equals addr, at the end of the
  cycle in which ``lw_valid`` is seen, so the named cell can be requested in the next cycle. It
  takes ``lw_next`` and ``lw_info``, with need equal to ``lw_named_written``.
* A KNOWN pointer watches the broadcast for its own cell. When a lane shows ``lw_cell`` equal to
  addr, it sets held, takes ``lw_next``, ``lw_info`` and ``lw_named_written`` into the held
  fields and clears need. While held is set, a lane with ``lw_cell`` equal to held_next sets
  held_named_written.

These rules keep need exact. A pointer loaded from the read data assumes the entry of its cell
written and clears need only when it catches that entry. A pointer loaded from the broadcast or
from a held entry knows from ``lw_named_written`` (and the second compare) whether the entry
of its cell was written before it could watch for it, and catches every later write. A read that
skips the link memory therefore always finds the entry of its cell either held or not yet
written.

Requests
--------

* Bits 0 and 1. While a committed TLP has unread cells, they carry its next two unread cells in
  queue order, from the two pointers of its class, when KNOWN. While no TLP is being read, they
  carry the next cells of the head about to be picked (the early read of revision B, now for two
  cells). An early read is kept only if that head is picked in the grant cycle. Otherwise it is
  dropped and its pointer does not move.
* Bit 2. A head refill, for a class whose head register is empty, or full and picked in the same
  cycle. It reads the class's next first cell, the KNOWN pointer with info.first set (the one at
  the turn bit if both are). This may come before the last cells of the TLP being read, because
  the cell goes to the head register and not to staging. Classes take turns in round robin. A
  refill granted for a head that is then not picked is dropped and its pointer does not move.
* ``rd_link_need`` of each bit is the need of its pointer. ``rd_urgent`` is set while four beats
  or fewer are staged or in flight, and ``rd_dry`` while none are.
* A bit for cell k of the committed TLP is asserted only while the staging slot of cell k is free.

Staging, picks and frees
------------------------

Staging keeps six cells of TLPs the scheduler has committed to send. Cell k of the committed TLP
goes to slot (base + k) mod 6, where base is the slot of its first cell, so a cell read out of
order waits in its slot and tx streams beats in cell order. The first cell comes from the head
register at the pick. Beat 0 of a TLP of several cells waits until its second cell is staged or
arriving, as in revision B. The pick, the credit check, the ordering rules with the stamp, the
posted pick count and the done event are as in revision B, and the stamp of a head comes from the
info of the pointer that named it.

A cell is freed when the egress holds its data and its own entry (see Queue tails and frees). For
a cell read with its link entry and ``rd_next_valid`` set, or read while its entry was held, that
is at once. Otherwise the free waits until the broadcast resolves the AWAIT pointer. Frees pass
through the free queue of six entries, one per cycle.

