=============================
swc_core design specification
=============================

swc_core is the whole switching fabric of a six-port PCIe Gen4 drive-shelf switch. Two x4 host
ports (0 and 3) and four x4 NVMe drive ports (1, 2, 4, 5) exchange TLPs through a 16 KB shared cell
buffer held in eight single-port 64 x 256 SRAM banks. A 256-bit pass-through between the upstream
PCS on the west and the non-transparent bridge on the east crosses the block. The block is one
flat level in ASAP7 at 850 MHz (1.176 ns), about 52,000 standard cells and 12 SRAM macros, with
full scan in 16 chains that shift in four staggered groups.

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
       Request completions, drops, cell FIFO of three cells, credit release (``swc_ig_release``)
   * - ``swc_bridge_cfg``
     - 1
     - 0
     - six Type 1 bridge register sets, configuration completions, switch registers, drop counters
   * - ``swc_buffer_mgr``
     - 1
     - 1
     - free-cell map and allocation (``swc_bm_alloc``), admission (``swc_bm_admit``), queue
       reserves, write-slot table, write and read arbitration (``swc_bm_read_arb``), stamps
   * - ``swc_write_xbar``
     - 1
     - 1
     - six ingress cell buses to the pair write ports
   * - ``swc_bank_pair``
     - 4
     - 1
     - two ``swc_bank_ram`` and one ``swc_link_ram``, one write port and one read port
   * - ``swc_read_xbar``
     - 1
     - 1
     - pair read ports to the six egress units
   * - ``swc_egress``
     - 6
     - 2 (ports 0 to 2), 3 (ports 3 to 5)
     - credit counters, class head registers, ordering scheduler, staging cells, tx register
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

The link entry is written in the same cycle as its cell.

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
   * - [10]
     - last
     - the TLP's last cell
   * - [11]
     - two_beats
     - both beats of the cell are valid (clear only in a last cell of one beat)
   * - [12]
     - first
     - the TLP's first cell
   * - [13]
     - replaced
     - first cell only: a completion written in place of a request (configuration or UR)
   * - [14]
     - replaced_data
     - first cell only: the replaced request carried data
   * - [17:15]
     - src
     - first cell only: ingress port
   * - [31:18]
     - stamp
     - first cell of a non-posted or completion TLP: posted TLPs whose first cell was written to
       the same egress in earlier cycles, modulo 2^14

Pair ports and the same-row rule
--------------------------------

A pair performs one cell write and one cell read per cycle, in different banks, because its link
memory has one port of each. We treat each pair as one write port and one read port. The write
crossbar joins six ingress cell buses to the pair write ports and the read crossbar joins the pair
read ports to six egress units, each 256 bits wide.

The link memory of a pair is shared by both banks, and a row holds the entries of both banks. A
read and a write of the same link row in one cycle is never issued, because the register file
gives no defined read data for it even when the written half is masked. The read arbitration
therefore holds back any read (continuation or head refill) whose row equals the row written in
its pair that cycle, or whose bank is the one being written. The link memory model returns
unknown data and flags an error if the rule is ever broken.

Access budget and rate held
---------------------------

With four pairs the buffer takes at most four cell writes and four cell reads per cycle. At one
beat per cycle on all six ports a TLP of b beats needs 6 x ceil(b/2) / b cell writes per cycle,
and the same number of reads. Odd sizes waste half a cell, and 1-beat TLPs waste half of every
cell.

The buffer must sustain 3.25 cell writes and 3.25 cell reads per cycle (81% of the pair ports).
The rest covers writes that wait for a claimed pair and reads that meet a write in their pair.
When every port carries TLPs of b beats, each port must then hold min(1, 3.25 b / (6 ceil(b/2)))
beats per cycle. This is full rate for every even size and for every odd size from 13 beats. The Gen4 x4
link delivers at most 63 Gb/s, or 9.26 bytes per core cycle. A TLP costs at least its header (12
bytes), its payload and 8 bytes of framing (STP token and LCRC). The link rate below is the rate
of the smallest TLP that occupies b beats at the pins.

.. list-table::
   :header-rows: 1
   :widths: 10 10 22 22 18 18

   * - beats b
     - cells
     - cells per cycle at full rate on six ports
     - rate to hold per port (beats per cycle)
     - Gen4 x4 link rate (beats per cycle)
     - cells per cycle at link rate
   * - 1
     - 1
     - 6.00
     - 0.54
     - 0.46
     - 2.78
   * - 2
     - 1
     - 3.00
     - 1.00
     - 0.77
     - 2.31
   * - 3
     - 2
     - 4.00
     - 0.81
     - 0.69
     - 2.78
   * - 4
     - 2
     - 3.00
     - 1.00
     - 0.66
     - 1.98
   * - 5
     - 3
     - 3.60
     - 0.90
     - 0.64
     - 2.31
   * - 17
     - 9
     - 3.18
     - 1.00
     - 0.60
     - 1.89
   * - 33
     - 17
     - 3.09
     - 1.00
     - 0.59
     - 1.82

Every size is then held at or above the Gen4 x4 link rate. The drive-shelf mix (256-byte writes and
completions of 17 beats with the 1-beat reads that go with them) needs about 3.23 cells per cycle
at full rate, within the 3.25 held. With 7 banks the single-bank pair gives one access per cycle,
so the buffer has 7 accesses per cycle against the 6.5 needed. With 9 banks it has 9.

The sustained workload (``workload`` run) offers one beat per cycle on every ingress, spread so
that every egress is offered one beat per cycle, with 256-byte memory writes, 256-byte completions
and 1-beat memory reads and ample credits. It prints ``port_rate_pct``, the lowest egress port's
beats per cycle over the window after warm-up, which must be at least 99.

The ``sizes`` run checks these figures. Every port carries one size (1, 2, 3 and 17 beats in turn)
at one beat per cycle, each ingress feeding one egress of its virtual switch, and every egress
must reach 99% of the rate in the table over the measured window.

Cell allocation and the write-slot table
----------------------------------------

Placement follows the memory assignment scheme of the sliding-window switch, in which a table of
the modules claimed for each write cycle keeps the writes of one cycle in distinct modules
("Switch Architecture for Efficient Transfer of High-Volume Data in Distributed Computing
Environment", Section III.A, the Temp array). We apply it when a cell is allocated, one cell
ahead of its write.

* Every cell write allocates exactly one cell. A write that is not a TLP's last cell allocates the
  TLP's next cell, whose address goes into the link entry written with it. A last cell allocates
  the ingress's spare cell, which the queue takes as its next reserve when this ingress next
  writes a first cell.
* The allocator ranks the pairs every cycle by the free count of their better bank, with ties going
  to the lower pair, and offers one candidate row per pair. Pairs that write this cycle take the
  candidates in a rotating pair order, so the cells allocated in one cycle lie in distinct pairs.
  A pair that finds no candidate left does not write this cycle.
* A next cell allocated at the write in cycle t is due two cycles later, so its pair is claimed in
  the write-slot table for cycle t+2. In that cycle the claiming ingress has the pair first.
  Otherwise the ingresses requesting a pair take turns (round robin per pair).
* A cell that is not ready in its slot, because rx paused, takes the next cycle in which its pair
  is free. A write that waits stays in the ingress cell FIFO.
* Writes come before reads. A read that meets a write in its bank or its link row waits a cycle,
  and the egress makes it up through its staging cells and the one-cycle chase.

The allocation path is timed at the first placement.

Queue reserves
--------------

Each queue keeps one allocated cell as the first cell of its next TLP. A TLP's first cell is
written into its queue's reserve, and the queue takes the writing ingress's spare as its new
reserve. The TLP's last cell links to that new reserve, so the queue stays one chain across TLPs
written by different ingresses. While a first cell waits at an ingress its address follows its
queue's reserve, which another ingress may take meanwhile. Queue (e, c) starts with the reserve
``initial_reserve(e, c)`` from ``swc_pkg`` (cell index 3e + c spread across the banks) and ingress
p with the spare of index 18 + p. The 18 reserves and 6 spares hold 24 cells, so 488 of the 512
cells carry TLPs.

Admission, credit pools and dynamic thresholds
----------------------------------------------

Ingress flow control toward each link partner uses PCIe credits, which the core releases on
``pN_rel_*`` as the TLP's cells are freed. Each port has a pool of cells for non-posted TLPs and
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

   free_shared = 64 x NUM_BANKS - 24 - sum over ports of max(np_pool, np_used) - sum over ports
   of max(cpl_pool, cpl_used) - posted cells in use.

A posted TLP of n cells to queue q is admitted when len(q) + n <= alpha x free_shared, or when q
is empty and n <= free_shared. Alpha is a power of two from 1/4 to 4 (default 1), compared
exactly. The cells count as used from admission until the TLP's last cell is freed, so an
admitted TLP always finishes. A posted TLP that is refused waits at the head of its ingress FIFO
(and the TLPs behind it wait too), which PCIe allows.

Admission runs one cycle before the first cell's write. Several requests in one cycle are judged
together. The posted request nearest the round-robin pointer is judged against free_shared less
the cells admitted in the previous cycle that are not yet counted. Every other posted request is
judged against free_shared less the cells of all other posted requests of the cycle. At most one
TLP per queue is admitted per cycle, and none while the queue's previous admission is not yet
counted. With the defaults and 8 banks, free_shared is 488 - 180 = 308 cells when the buffer is
empty. At alpha = 1/4 one queue may then hold 77 posted cells, more than a maximum-size TLP of 17.

Credit release
--------------

* A forwarded TLP releases one header credit and ceil(length/4) data credits of its class when its
  last cell is freed at the egress.
* A dropped TLP releases its own credits when its last beat is discarded at the ingress.
* A request replaced by a completion (configuration request or Unsupported Request) keeps its
  non-posted credits until its completion's cell is freed. It then releases one non-posted header
  credit and one data credit if it carried data. Data credits beyond one (a compare-and-swap
  AtomicOp) are released when the request's last beat is discarded.

Releases accumulate per class at the ingress and leave on ``pN_rel_*``, one class per cycle.

Egress
======

Head registers, staging cells and the chase
-------------------------------------------

Each egress keeps, per class, the first cell of the class's next TLP in a head register, together
with its link entry. A returned credit can then start a waiting TLP two cycles later. A TLP is
picked when its head register is full, its credits cover one header credit and ceil(length/4) data
credits, and the ordering rules allow it. Among eligible classes the pick is round robin. The
pick takes the credits from the counters and moves the head cell to the staging cells, three cells
that hold only cells of TLPs the scheduler has committed to send. The next cells of the picked TLP
are read into staging as room allows, and tx streams beats from the staging front.

A following TLP is never read ahead into staging. A blocked read request therefore cannot hold
staging room that a posted TLP needs to pass it. A class refills its head register from the
class chain pointer while TLPs are waiting, and reads the next head ahead of time when its head
is likely to leave. The link entry of a one-cell head feeds the next refill address in the same
cycle as it arrives, so one-cell TLPs of one class can leave on every cycle.

The next-cell chase is one cycle: the link read out at edge n drives the read address for the
arbitration that reads at edge n+1. An egress can therefore read one cell per cycle, twice what
one port needs, and a read lost to a write or to another egress is made up. If placed timing
shows that this path cannot close, the fallback is allocation two cells ahead with two reserves
per queue (36 cells), with each link entry naming the next two cells.

A cell returns to the free map once its data and link are registered at the egress. A read of a
cell that is allocated but not yet written (a cut-through TLP overtaking its ingress) returns
``rd_written`` low and the egress asks again. tx_valid may then drop between two beats of a TLP,
and it may also drop when reads wait behind writes. With rx free of gaps, idle cycles inside
TLPs must stay below 1% of the beats sent on every port, and no single gap may exceed 8 cycles.
The ``bankstress`` run, in which every ingress writes at full rate while all egresses read,
checks this bound.

Read arbitration
----------------

Each egress offers up to two reads per cycle: candidate 0 continues the TLP it is sending and
candidate 1 refills a class head. The arbitration runs per pair after the writes of the cycle are
known. First, round robin among candidate-0 requests to the pair that clear the same-row rule.
Second, for pairs still free, round robin among candidate-1 requests of egresses that won nothing
in the first round. An egress is granted at most one read per cycle, and its data and link arrive
one cycle after the grant.

Ordering
--------

One queue per class keeps each class in order. Across classes we apply the rules of the PCI
Express Base Specification, Section 2.4 (Transaction Ordering), by TLP type:

* A posted TLP may pass any non-posted or completion TLP, and only waits for one that has
  already been picked.
* A memory read, I/O read or configuration read request never passes an older posted TLP,
  whatever its attributes.
* A completion with RO set, and a non-posted request with data (fmt[1] = 1) with RO set, may pass
  an older posted TLP. Without RO they wait.
* Completions and non-posted requests may pass each other in either direction.
* IDO is carried but not used. It only permits passing, so ignoring it is always correct.

"Older" is counted per egress by the order in which first cells are written. Each non-posted and
completion first cell carries a stamp, the count of posted TLPs written earlier to its egress. The
egress counts posted picks, and a non-posted or completion TLP without a pass right may be picked
only when the posted pick count has reached its stamp (modulo 2^14, compared by the sign of the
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
route.

The next TLP of a class is picked as soon as every cell of the committed TLP has been read into
staging. Back-to-back TLPs thus leave no idle cycle on tx when their cells and credits allow.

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
the uncontended path of a TLP with payload to an idle egress with credits.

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
     - header decoded, window and bus compares registered, beat 1 in the rx edge register
   * - 2
     - ingress
     - route resolved, beat 0 in its cell FIFO slot
   * - 3
     - ingress
     - beat 1 in the slot, the first cell valid at the FIFO head
   * - 4
     - buffer manager
     - admission registered
   * - 5
     - buffer manager, bank pair
     - write granted and cell with link entry written into the reserve, FIFO pops
   * - 6
     - buffer manager, egress
     - ``tlp_new`` pulse registered
   * - 7
     - egress, buffer manager
     - waiting count non-zero, head refill granted, bank and link memory read
   * - 8
     - egress
     - cell and link in the class head register
   * - 9
     - egress
     - pick registered, head cell in staging
   * - 10
     - egress
     - beat 0 in the tx register, tx_valid and tx_sop at the pins

First beat in to first beat out is therefore 10 cycles against the 13 allowed, leaving three
stages for placement to add (a register after the write crossbar, in the route compare, or after
the read crossbar). A 1-beat TLP completes its cell one edge earlier and takes 9 cycles. The
second cell of a TLP is written by edge 7 and read into staging by edge 11, in time for beat 2
at edge 12. The ``latency`` run prints the figure as ``cut_through_cycles`` and the credit path
as ``credit_start_cycles``.

Reset
=====

``core_rst_n`` is the only reset. Its assertion is asynchronous at the synchronizer
(``swc_reset_sync``), and its release passes two core_clk flops. Every unit registers the
synchronized reset once and resets synchronously.

When core_rst_n falls, rx_ready of every port is low from the next core_clk edge. Every unit is
in reset from the second edge. tx_valid and rel_valid are then low, and returned credits are
ignored. A reset discards everything in flight, with no completion for requests that were inside
the core:

* every queue, the cell FIFOs, head registers and staging cells, and the written-cell map
* the free map, which restarts with only the 18 reserves and 6 spares held
* egress credit counters, which restart at zero
* release accumulators, so unreleased credits are lost
* pool and threshold use counts, posted stamps and pick counts
* bridge registers, switch registers and drop counters, which return to their reset values

Bank and link memory contents are not cleared, since the written-cell map guards them. The
pass-through has no reset. It keeps forwarding during and after a reset of the core.

Let edge R1 be the first core_clk edge at which core_rst_n is sampled high. rx_ready rises after
edge R3 and the units leave reset at edge R4, the first edge at which a transfer can be taken.
A credit beat is counted from edge R4, and one presented earlier is lost. rx_ready is low
throughout, so no port accepts a transfer while the logic behind it is in reset. The link layer
must therefore return its partner's initial credits only after it has seen rx_ready high. While
test_mode is high the synchronizer output is forced inactive, so core_rst_n has no effect in the
test modes. core_rst_n must stay low for at least two core_clk edges, with core_clk running.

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
leaves scan_en and test_mode free and bounds scan_en to the phase counter and gate latches over
four test-clock periods. The case analyses above are for sign-off only.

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
``scan_in[4g+k]`` and ``scan_out[4g+k]``. SRAMs are deselected (chip enables low) in both test
modes. The main test-mode risk is hold between groups fed from one test-clock tree, which shows in
capture and at group boundaries.

One full load takes L group edges of 10 ns each, L being the longest chain. We estimate about
26,000 scan registers from the RTL, most of them in the cell FIFOs, head registers and staging
cells. That gives chains of about 1,630 and a load of about 16.3 us. The synthesized count
replaces this estimate.

Floorplan
=========

Outline
-------

The outline is a rectangle 1.6:1, long east-west, at 48% starting utilization (standard cells,
tap cells and macros over the core area). The plan's first estimate is about 10,000 um2 of
cells and 13,385 um2 of macros (eight banks of 1,556 um2 and four link memories of 234 um2), so
the core needs about 48,700 um2. With a core margin of 5 um on every side that gives a die of
about 292 x 183 um and a core of about 282 x 173 um. The outline is recomputed from the
synthesized area and fixed at RTL freeze.

Macro placement
---------------

::

                                 north edge: ports 3, 4, 5
    +----+---------------------------------------------------------------------------+----+
    |    | p3 edge logic                 p4 edge logic                 p5 edge logic |    |
    | pt | [B5 MY]  g2  [B1 MY]    central channel:           [B3 R0]  g3  [B7 R0]   | pt |
    | W  |          L2             crossbars, buffer                   L3            | E  |
    |    |                         manager, cell FIFOs,                              |    |
    |    |                         egress units, L0, L1                              |    |
    |    | [B4 R180] g2 [B0 R180]                             [B2 MX]  g3  [B6 MX]   |    |
    |    | p0 edge logic                 p1 edge logic                 p2 edge logic |    |
    +----+---------------------------------------------------------------------------+----+
      west: test pins, clocks, reset               south edge: ports 0, 1, 2

* Each pair is one column, one bank north and one south. Pairs 0 and 1 are the inner columns,
  facing the central channel. Pairs 2 and 3 are the outer columns, facing the side channels g2 and
  g3, which also hold their link memories.
* Every macro has its pins on one long edge (the west edge in R0). West columns are mirrored (MY)
  so that their pins face east. South banks are flipped (MX), so that the read-data pins of both
  banks of a column face mid-height, where the pair's read select sits.
* The central channel, about 90 um wide, holds both crossbars, the buffer manager, the cell-wide
  parts of every ingress (cell FIFOs), the six egress units and the link memories of pairs 0 and 1.
* Each port keeps its rx edge register and header decode near its pins and runs a beat-wide bus to
  the centre. The egress units sit in the central channel on the side of their port, and their tx
  registers drive the pins directly.
* The pass-through stages sit at the west and east edges. Stage 1 is placed at the entry edge and
  stage 2 at the exit edge, so the one flop-to-flop path crosses the die in a full cycle.
* Macros keep a 2 um halo, and channel area is kept beside each macro's input pins for hold
  buffers.

Trial positions across the core width (282 um) are: west pass-through strip 8 um, pair 2
column 33.25 um, g2 channel 20 um, pair 0 column 33.25 um, central channel 90 um, pair 1 column
33.25 um, g3 channel 20 um, pair 3 column 33.25 um, east strip 11 um. Down the core height
(173 um) they are: south band 37.7 um, south bank 46.8 um, a 4 um gap, north bank 46.8 um, north
band 37.7 um.

Pins
----

Ports 0 to 2 sit along the south edge and ports 3 to 5 along the north, west to east, each over
its third of the edge. Each port has 294 pins, so an edge carries 882 pins over 282 um, one per
0.32 um, on the vertical layers M3 and M5 (pitch 0.036 and 0.048 um). The pass-through uses 512
pins on each of the west and east edges, one per 0.34 um of the 173 um edge, on M4 and M6. The
test pins, both clocks and the reset (37 pins) sit on the west edge. Signals use M1 to M7.

East-west tracks per cut
------------------------

The banks block M1 to M4, so over a bank only M6 carries signals east-west. Track counts come
from the pitches of the ASAP7 technology LEF: M2 0.036 um, M4 0.048 um and M6 0.064 um for the
horizontal layers (M3, M5 and M7 are vertical at 0.036, 0.048 and 0.064 um). For a north-south
cut through a bank column the core height of 173 um splits into 93.6 um over the two banks and
79.4 um of open bands.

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
     - 65 (M6 straps every 17.28 um)
     - 70%
     - 978
   * - bands, M2
     - 79.4
     - 2,205
     - 294 (followpin rails)
     - 25%
     - 478
   * - bands, M4
     - 79.4
     - 1,654
     - 0
     - 70%
     - 1,158
   * - bands, M6
     - 79.4
     - 1,240
     - 220 (M6 straps every 4.32 um)
     - 70%
     - 714
   * - total
     -
     - 6,561
     -
     -
     - 3,328

M2 in placed rows is mostly taken by cell pins, so only a quarter of it counts. A power strap pair
of 2 x 0.288 um with 0.096 um between costs 12 M6 tracks with its spacing. Demand across the
worst cut, through an inner bank column (pair 0 or pair 1), is:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - wires crossing
     - count
   * - two ports' pins to the centre (ports 0 and 3, or 2 and 5): 294 each
     - 588
   * - outer pair's write port (256 data, 32 link, 8 control) and read port (256, 32, 8)
     - 592
   * - pass-through, 256 each way
     - 512
   * - scan, clocks, reset and test control
     - 40
   * - total
     - 1,732

The worst cut uses 52% of its usable tracks, which leaves room for detours and buffering. A cut
through an outer column carries only the pass-through, the test pins and at most the two corner
ports' pins, about 1,140 wires. Cuts through the channels have every layer and are not limiting.
Global-route congestion of the first placement checks this table.

Power plan
==========

* M1 and M2 followpin rails in every standard cell row.
* M5 straps (0.12 um, pairs at 2.16 um) and M6 straps (0.288 um, pairs at 4.32 um) over the
  standard cell areas. Over the bank columns the M6 pairs are four times sparser (17.28 um) to keep east-west
  tracks.
* Each macro has its own grid from M5 down to its M4 supply pins.
* M7 straps join M6 to M8 where the north-south signal tracks allow.
* M8 and M9 straps under the VDD and VSS bumps, which sit at 50 um pitch per rail over the block.

Functional power comes from the testbench's sustained workload (``workload`` run) and shift power
from random data shifted through every chain (``shift`` run). For IR each bank is modelled at
4.0 mW and each link memory at 1.5 mW when accessed every cycle, in proportion to its access rate
otherwise, and at leakage when deselected. These macro figures are estimates. Static IR drop must
stay within 3% of the 0.7 V supply per rail at 1.25 times each workload's power. Static drop
scales with current, so we hold it to 2.4% (16.8 mV) per rail at the workload's own power. Drop
above the bumps belongs to the chip level, and the two add.

Timing plan
===========

The expected critical paths, each with its budget at SS after the 35 ps uncertainty:

* Next-cell chase: link memory clock to output (240 ps with the 10% derate), pair half select,
  read crossbar, egress address select, read arbitration, macro address setup (50 ps). About
  850 ps remains for logic and wire.
* Allocation and write: cell FIFO head, admission state, write arbitration, write crossbar and
  macro data setup (50 ps), about 1,040 ps after the register clock to output.
* Credit to start: credit register, counter sum and compare, round robin, head-cell select into
  staging.
* Read crossbar: bank clock to output (240 ps derated), pair select, crossbar into the head and
  staging registers.
* Free-cell ranking, registered so that the allocation uses a one-cycle-old ranking.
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
``model/swc_pipeline.m`` checks the buffer manager pipeline cycle by cycle with the free map,
write-slot table, reserves and chase, and only the stalls and bypasses stated here. ``make model``
runs both outside CI. What each model leaves out to stay under five minutes is listed in the
model file.
