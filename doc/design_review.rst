======================
swc_core design review
======================

The plan was reviewed before design work, from the requirements and the plan alone. Concrete
cases were worked through it by hand, and each finding below is a case that failed. The rows DR-1
to DR-11 come from the first review and R2-1 to R2-6 from a second reading of the plan. Row CM-1
was found later by a cycle model of the buffer, and its fix was revision B of the buffer manager
and egress. Revision B was reviewed the same way, from the requirements and its specification
alone, and its findings are rows RB-1 to RB-7. Row MC-1 is a counterexample of the Murphi message
model. Rows RC-1 to RC-16 come from a review of the proposal for revision C, from the requirements
and that proposal alone, with concrete cases worked by hand. Revision C has since been built and
is the current design, and its proposal is folded into the design specification. Each RC row was
then worked through the RTL. Row TB-1 was found by the testbench once its routing run wrote a
window ahead of a TLP on the same rx. The fixes are part of the design specification.

The column "covered by" names the testbench run (``+test=...``), model, report or section of the
design specification that covers each case. The ``review`` run has a directed case for each RC
row whose fault could be driven from the ports (rc1, rc2, rc3, rc5, rc6 and rc6_own), and
``make review-bad`` shows each case fail on a patch in ``tests/cases/review`` that brings its
fault back. The column "state" gives the result on the current RTL: fixed (and with what),
already handled, open (and what remains), or listed, which is a known limitation stated in the
design specification. Where a row was checked only by reading the RTL, the state says so. Run
results are from the core-level testbench in the simulator.

.. list-table::
   :header-rows: 1
   :widths: 6 7 25 25 17 20

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
     - state
   * - DR-1
     - serious
     - Each cell's bank was fixed one cell ahead but checked against the reads of its own write
       cycle, and reads never gave way. With six ports of 17-beat TLPs a bank is read in about
       40% of cycles, so writes failed often, the ingress FIFO filled, rx_ready dropped inside a
       TLP and a cut-through egress ran dry. Placing writes after the reads of the same cycle also
       missed the period by about 180 ps.
     - The first fix (a write-slot table, writes before reads) fell short of rate, see CM-1. Reads
       now go first. Each cell's pair is matched from registers before the read grants, and only
       its bank is settled after them, among the banks of the pair that no read uses. This keeps
       the rest of the placement off the read path. In revision C a cell whose pair has no usable
       bank is deferred by a cycle.
     - ``workload`` (port_rate_pct at least 99), ``bankstress`` (idle bound), placed-timing
       report of the write placement path (run R9)
     - Fixed on the bench in revision C. ``workload`` gives 99.7 and ``bankstress`` 99.5% on its
       lowest port, with no port over 1% idle inside TLPs and longest tx gaps inside a TLP of 3 and
       4 cycles. Revision B gave 91.1 and 93.8%, with ports 1, 2, 4 and 5 over 1% idle. Open for
       timing: on the routed design of run R9 (the router's timing, SS, func, extracted
       parasitics) the bank address pins miss by up to 58.0 ps (47 of 48 pins), the write and
       chip enables by 59.6 ps (15 of 16) and the write data by 61.3 ps (359 of 2,048); listed
       with the setup miss.
   * - DR-2
     - serious
     - Every TLP starts a new cell. 1-beat TLPs at full rate need six writes and six reads per
       cycle against four, and 3-beat TLPs need exactly four. The budget held only for whole
       cells.
     - The specification states the target rate for each TLP size (Access budget and rate held).
       It is full rate for even sizes and from 13 beats. Revision B added a second link write for
       every first cell, which capped 1- to 3-beat TLPs below the target and below the Gen4 x4
       link rate. Revision C writes one link entry per cell.
     - ``sizes`` (1, 2, 3 and 17 beats against the table)
     - Fixed in revision C. ``sizes`` gives 57.3%, 99.5%, 86.3% and 99.3% for 1, 2, 3 and 17
       beats, against 53.6%, 99%, 80.4% and 99%, and passes its gap bound. The margin at 17 beats
       is 0.3 points. Revision B gave 27.5%, 55.3%, 55% and 93.6%, with a 9-cycle gap inside a
       3-beat TLP.
   * - DR-3
     - serious
     - With one head register per class and nothing behind it, back-to-back 2-beat TLPs of one
       class reached 67% of port rate and 1-beat TLPs 33%.
     - The next TLP is picked as soon as the committed TLP is fully read into staging. In revision
       C consecutive one-cell TLPs of a class alternate between the class's two chains, and a
       granted head refill is followed in the next cycle by the refill of the class's next first
       cell (Requests).
     - ``smalltlp`` (back-to-back 1- and 2-beat TLPs of one class, stored and streamed, each at
       99% of port rate or more)
     - Fixed in revision C. ``smalltlp`` gives 100% of port rate in all four streams. Revision B
       gave 32.4% at 1 beat and 65% at 2 beats, because the late next was rarely written when the
       head arrived and the class chain waited for the broadcast.
   * - DR-4
     - serious
     - The fallback of two next-cell addresses per link entry could not be filled with
       allocation one cell ahead and one reserve per queue. A two-cycle chase moves exactly one
       cell every two cycles, so a lost read is never made up.
     - Revision B withdrew the fallback, because it allocates no cell ahead, and kept the
       one-cycle chase. Revision C gives each egress two known next cells per class, so the next
       field read names a cell needed two cells later, and the egress pointers are registers. A
       read lost to another egress is made up through six staging cells, and a next field that is
       not yet written comes from the broadcast.
     - placed-timing report of the link memory output and the broadcast into the egress pointers
       (run R9), ``workload``
     - Fixed in revision C. The fallback and the one-cycle chase are both gone, and ``workload``
       gives 99.7 (91.1 on revision B). The link memory output still ends at the pointer
       registers of every egress through the read crossbar. On the routed design of run R9 the
       egress pointer registers meet the clock with 98.6 ps to spare at SS (the router's timing,
       extracted parasitics).
   * - DR-5
     - serious
     - A host sends one-cell reads to a drive that holds its non-posted credits at zero. Reads
       were admitted while any cell was free and credits were returned on entry, so the reads
       filled the buffer, a read at the host ingress head blocked a posted write, and the drive's
       completions could not enter. The switch deadlocked.
     - Credits are released when a TLP's last cell has been read at its egress. Non-posted and
       completion TLPs have per-port pools that match the advertised credits, so they never wait
       for room. Posted TLPs share the rest by dynamic thresholds and may wait.
     - ``model/swc_messages.m`` (deadlock), ``npblock`` (posted writes and completions keep
       flowing while a drive withholds non-posted credits)
     - Fixed. ``npblock`` passes.
   * - DR-6
     - serious
     - With scan_en constant at 0 every group gate enable is constant, and the timer then passes
       no clock edge through the ASAP7 gate. The flow would time and repair nothing.
     - The flow's SDC leaves scan_en and test_mode free. Only the sign-off modes fix them by case
       analysis.
     - CI placed run, which fails on an unclocked register or unconstrained endpoint, and the
       first placed-timing report, which must show register endpoints
     - Fix in the constraints. The placed run of revision B is not yet reported.
   * - DR-7
     - serious
     - A north-south cut through a middle bank column had to carry every ingress bus, every
       pair read bus and the pass-through, 3,072 wires against about 2,950 usable east-west
       tracks.
     - One central channel holds both crossbars, the link memories and the cell-wide logic, and
       the ports run beat-wide buses to it. The worst cut, through an inner bank column, carries
       1,779 wires against 4,495 usable tracks (40%). It counts the write port and both read ports
       of the outer pair. The first count was 1,772 wires against 3,328 usable tracks.
     - global-route congestion of revision C (run R9), specification (East-west tracks per cut)
     - Fixed for routing. The track table rests on the outline fixed from revision B. The
       placement of revision C in run R9 has its worst cut at x = 71.6 um, 4,295 nets for 8,149
       free tracks (53%, the floorplan rule allows 75%). Its global route had 14,024 grid edges
       over the derated capacity (6,034 on M6, 4,079 on M4) and a tightest area at 133% of what
       detailed routing can fill, at (254, 119) um; detailed routing ended with no
       violation. The routed R5 design of revision B, with one read bus per outer pair, used 60%
       of the usable tracks across the pair 0 column, and its global route had 1,589 grid edges
       over the derated capacity.
   * - DR-8
     - minor
     - Every macro input needs about 50 ps of hold (up to 13,000 hold buffers), and about 15,000
       enabled register bits would each need a mux. Neither was in the cell or area budget.
     - Wide enabled registers are clock-gated, the SRAM clock latency is planned, and channel
       area is kept beside the macro input pins.
     - cell count of the first synthesis, hold buffers counted after the first clock tree
     - Open for hold buffers. Synthesis of revision C gives 194,809 cells, 42,166 of them flops,
       under the ceiling of 224,000 cells in Cell count. Every ASAP7 scan-capable flop has only a
       QN output, so wide registers are held inverted where the next stage can read QN. Run R9
       inserted 611 hold buffers at placement, 16,944 after the first clock tree and 16,567 at
       global route, and its routed design holds 30,292 (R8: 18,274); the breakdown by step and
       by source is in the record of run R9. The first synthesis gave about 134,000 cells and
       33,405 flops, over the ceiling of 104,000 cells set then.
   * - DR-9
     - minor
     - At alpha = 1/4 a posted TLP of many cells could never be admitted, because the threshold
       stays below its size even with the buffer empty.
     - The maximum payload is 512 bytes (17 cells), and a TLP into an empty queue is admitted
       whenever it fits in the free shared cells.
     - ``threshold`` (alpha 1/4, maximum-size posted TLPs)
     - Fixed. ``threshold`` passes.
   * - DR-10
     - minor
     - scan_en is constant in every sign-off mode, so no mode times it, yet the shift order
       depends on it reaching the phase counter and all four gate latches before the first edge.
     - scan_en changes only with test_clk stopped for at least one group period, and the flow
       bounds it over four test-clock periods.
     - ``shift``, scan shift simulation on the routed netlist (protocol asserted, each group
       changing only on its own edge)
     - ``shift`` passes on the RTL. The routed-netlist simulation is not yet reported.
   * - DR-11
     - minor
     - A host TLP outside its drives' windows went back up to the same host, and with both hosts
       enumerating the same bus numbers an ID-routed TLP matched drives in both virtual switches.
     - Every lookup is limited to the ingress port's virtual switch. An unmatched host request
       gets an Unsupported Request, and an unmatched posted TLP is dropped and counted.
     - ``routing`` (both hosts on the same bus numbers, unmatched requests from each host)
     - Fixed. ``routing`` passes.
   * - R2-1
     - serious
     - Reads R2 to R4 followed a read R1 that used the last non-posted credit and were read ahead
       into the three staging cells. A 17-beat posted write then had credits and the right to
       pass them, but no staging room. If the link partner returns non-posted credits only after
       it receives posted writes, the port deadlocks.
     - Staging holds only cells of TLPs that the scheduler has picked, with their credits taken.
       A TLP not yet picked keeps only its first cell, in its class's head register. Revision B
       keeps this rule with six staging cells.
     - ``npblock`` (reads queued behind exhausted non-posted credits, then a maximum-size posted
       write), ``model/swc_messages.m``
     - Already handled. ``npblock`` passes.
   * - R2-2
     - serious
     - With 17-beat TLPs at full rate on six ports each pair is written in 79% of cycles. If every
       egress asks for one random bank per cycle, a pair serves a read with probability about
       0.61, which gives 2.4 reads per cycle against the 3.2 needed.
     - The cycle model confirmed the case (CM-1). Reads now go first and writes avoid the banks
       being read. Revision C reads each bank on its own, so a pair serves two reads, or a read and
       a write, in a cycle. Each egress offers up to three requests, ranked by the beats it has
       staged, and six staging cells cover a read that is refused.
     - ``sizes`` (17 beats) and ``workload`` at 7, 8 and 9 banks, ``make buffer-model`` at 7, 8
       and 9 banks
     - Fixed in revision C at 8 and 9 banks. ``sizes`` gives 99.3% at 17 beats and ``workload``
       99.7 at 8 banks, and 99.6% and 99.9 at 9 banks. At 7 banks they give 99.1% and 94.0, and
       the miss is RC-15. The cycle model gives 95.8%, 99.5% and 99.5% at 17 beats with 7, 8 and
       9 banks. Revision B gave 93.6% and 91.1, and its buffer manager alone reached 93%, 96% and
       100% with 7, 8 and 9 banks.
   * - R2-3
     - serious
     - The plan had a register after the pick in the central egress and another at the pins, so a
       credit captured at edge n gave beat 0 at the port at n+3, against the two cycles required.
     - The credit register, counters, pick, head registers, staging and tx register form one unit
       with no register between pick and tx register. The tx register drives the pins directly
       within the 500 ps output budget.
     - ``latency`` (credit_start_cycles at most 2), placed-timing report of the credit path and
       the tx outputs
     - Fixed. credit_start_cycles is 2. Placed timing of the credit path is not yet reported.
   * - R2-4
     - serious
     - The plan let any non-posted or completion TLP pass an older posted TLP when RO was set. A
       host that writes a drive register and reads it back with RO could then read the old value.
     - The rule is stated by TLP type, as the PCIe Base Specification orders them (section on
       transaction ordering, ordering rules summary). RO lets a completion pass older posted TLPs.
       A non-posted request, with data or not, passes them only under ID-based ordering, which the
       switch does not take, so it never passes. The suggested rule also let non-posted requests
       with data and RO pass; we did not take that part, since PCIe does not allow it.
     - ``ordering`` (a read with RO held behind a posted write without credits, a completion with
       RO passing it), ``model/swc_messages.m``, the reference model
     - Fixed. ``ordering`` passes.
   * - R2-5
     - serious
     - The two banks of a pair keep their link entries in the two halves of one link-memory row.
       A write to bank 0 row 5 with a read of bank 1 row 5 in the same cycle gives a masked write
       and a read of one address, whose read data is undefined. A wrong next address loses the
       rest of a queue.
     - Reads go first. A cell write that carries a link entry is cancelled, and a late next waits
       in its slot, when its row equals the row read in its pair. The link memory model returns
       unknown data and flags the collision.
     - ``bankstress`` and ``workload`` with the link memory model's check, ``make model``
       (pipeline model, FAULT 2)
     - Already handled. Both runs pass on revision C and the link memory model flags no
       collision. The pipeline model describes revision C and checks the rule, and its broken
       copy (FAULT 2) reports a read and write of one link row.
   * - R2-6
     - serious
     - A dropped posted TLP never had cells, so nothing released its credits, and after as many
       stray writes as the advertised posted credits the host could send no more posted TLPs. A
       replaced request released a completion credit instead of the non-posted credit it used.
     - A dropped TLP releases its credits at its last beat. A replaced request releases
       non-posted credits of its original size.
     - ``routing`` (more unmatched posted writes than advertised posted credits, then traffic
       still flows, and credits checked per class)
     - Fixed. ``routing`` passes.
   * - CM-1
     - serious
     - Revision A placed each cell one cell ahead against a write-slot table, put writes before
       reads, and had three staging cells and a three-cell ingress FIFO. A cycle model of the
       buffer with 17-beat TLPs on all six ports gave about 68% of port rate per egress (61% with
       7 banks). A read lost to a write in its bank in about 40% of cycles, and a pair serves one
       read per cycle.
     - Revision B: reads first in two rounds, each write in a bank that no read uses, late next
       links with a broadcast to the egresses, six staging cells per egress and a four-cell
       ingress FIFO. Queue reserves, the write-slot table and the written-cell map are gone. The
       same model gives about 99% (97% with 7 banks). Revision C keeps reads first and six staging
       cells, writes one link entry per cell and reads each bank on its own.
     - unit testbench of the buffer manager (revision B), ``make buffer-model``, ``sizes`` (17
       beats), ``workload``
     - Fixed in revision C. At 8 banks ``sizes`` gives 99.3% at 17 beats and ``workload`` 99.7,
       and the cycle model 99.5% at 17 beats. Revision B reached 93%, 96% and 100% with 7, 8 and
       9 banks at unit level, but only 93.6% at 17 beats and 91.1 on the whole core, and it
       brought DR-2 and DR-3 back open. Both are fixed in revision C.
   * - RB-1
     - serious
     - Admission is judged one cycle after a first cell reaches the FIFO head, so a TLP of n cells
       holds the head for n + 2 cycles. Back-to-back 1-, 2- and 3-beat TLPs on one ingress are
       then capped at 0.33, 0.67 and 0.75 beats per cycle, under the stated rates, and one queue
       admits a TLP only every second cycle.
     - None in revision B. The fix is to judge the FIFO entry behind the head from registered
       fields, so that a first cell is admitted when it reaches the head. A trial RTL that offers
       admission the oldest first cell not yet admitted, ahead of the head, lifted the 1- and 2-beat
       streams of ``smalltlp`` to 75.4% and 100%, but lowered the 17-beat rate of ``sizes`` from
       93.6% to 89.8% for a cause not found, and added about 1,750 cells and eight cells of depth to
       the admission path. It was not taken. Revision C admits a first cell when it enters the FIFO.
     - ``smalltlp``, ``sizes``
     - Fixed in revision C. ``smalltlp`` gives 100% of port rate in all four streams, and
       ``sizes`` 57.3%, 99.5% and 86.3% for 1, 2 and 3 beats and 99.3% at 17 beats. Revision B
       measured 32.4% and 65% on ``smalltlp``, which were the caps.
   * - RB-2
     - serious
     - An egress that waits for credits reads the second cell of its likely head every cycle.
       Reads come first and a link read and write of one row never share a cycle, so a late next
       to the same row of that pair (another TLP's cell in the other bank) never goes, its egress
       waits in the middle of a TLP for as long as the credits are held, and a second such case
       stops the ingress.
     - A late next that has waited four cycles takes its row for one cycle: the row is
       registered per pair, a read of it gets no grant in that cycle, and the late next is
       written. A late next goes within 17 cycles of entering its slot.
     - unit testbench of the buffer manager (a row read every cycle against another ingress's
       late next), with a watchdog on the pending slot
     - Fixed at unit level: before the fix the late next never went, after it goes in 6 cycles.
       The bound of 17 cycles is worked out, not proved.
   * - RB-3
     - serious
     - The posted-order stamp was compared by the sign of a 16-bit difference. After 32,768 posted
       TLPs pass a read held for credits, the read looks younger than every posted TLP and stays
       blocked after its credit returns, for good if the host waits for its completion.
     - Each egress counts the posted TLPs announced to it and those announced but not yet picked.
       A head waits only while fewer posted TLPs were announced after its stamp than are still
       pending. Both counts stay within the posted TLPs held, so the compare never wraps.
     - unit testbench of the egress (33,000 posted TLPs pass a held read, then its credit returns)
     - Fixed at unit level: the read was never sent before the fix and goes after it.
   * - RB-4
     - minor
     - A TLP's pool and shared cells count as free at its last cell's read, while its other cells
       still wait in the egress free queue (up to 36 cells), so a non-posted TLP admitted within
       its pool can wait a few cycles for a free row.
     - None yet. Count a cell until it reaches the free map, or keep cells aside for the free
       queues.
     - not covered by a run, specification (Corner cases)
     - Listed, checked by reading the RTL of revision C. The done event frees admission room once
       every cell of the TLP is read, while its cells reach the free map through the egress free
       queue of eight entries, one per cycle. Corner cases states it as a known limitation.
   * - RB-5
     - minor
     - The drive-shelf mix figure rests on a ratio of writes to completions and reads that the
       specification did not state.
     - The workload run sets the mix, and the specification gives its load.
     - ``workload``
     - Open in the documents.
   * - RB-6
     - minor
     - The rate table gave a per-port target of 54 in a beats-per-cycle column.
     - Corrected to 0.54.
     - none (documents)
     - Fixed.
   * - RB-7
     - minor
     - The documents did not say how one late next is chosen per pair among up to twelve pending
       slots, nor how a bank's ready free row is replaced in the cycle after a write to it.
     - Aged slots go in rotating ingress order, oldest slot of an ingress first. A bank's ready row
       is replaced at the end of the cycle it is taken by the lowest row of the free map as the map
       stood at the start of that cycle.
     - none (documents), specification (Link writes, Cell placement)
     - Fixed in the documents. Cell placement describes the ready-row update as the allocator does
       it, and the ranking from free counts that lag the writes.
   * - MC-1
     - serious
     - With alpha 2 or 4, two posted TLPs to different queues judged in one cycle each passed
       len(q) + n <= alpha x free_shared, although the shared room held only one of them.
     - A posted TLP also needs n <= free_shared, judged against the room left by the other
       requests of the cycle.
     - ``threshold`` (two 17-cell posted writes in one cycle at alpha 2 and 4 with room for one),
       ``model/swc_messages.m``
     - Fixed.
   * - RC-1
     - serious
     - A head refill takes the KNOWN pointer with info.first even when the other pointer, older in
       queue order, is AWAIT or holds an unread cell: with one-cell posted TLPs from two ingresses,
       a later TLP is picked first, the posted count reaches a read's stamp, and the read passes an
       older posted TLP of its own host.
     - A refill reads the first cell of the earlier pointer, and that of the later pointer only when
       every cell that it passes is known not to be a first cell. Each pointer has a place (RC-10),
       and a refill that arrives out of queue order is dropped.
     - ``review`` run, case rc1 (``make review-bad``), ``inorder`` run (``make bench-faults``),
       pipeline model (FAULT 8), specification (Requests, Findings)
     - Fixed in ``swc_egress``, for the refill, the following refill and the drop, as Requests
       states. rc1 and ``inorder`` pass. rc1 fails on the earlier rule of any first cell, and
       ``inorder`` on the rule that took the later pointer whatever lay between.
   * - RC-2
     - serious
     - A queue's second cell after reset is handed off and written with its own entry; chain_new and
       the broadcast lane of that entry arrive in one cycle while the pointer is still EMPTY, so it
       loads with need 0 and the read without the link waits for good.
     - A ``chain_new`` load compares ``chain_new_addr`` with every broadcast lane of its own cycle
       and sets need from that. An entry is never written before its cell, and an entry written with
       its cell is on a lane in the ``chain_new`` cycle.
     - ``review`` run, case rc2 (``make review-bad``), pipeline model (FAULT 6), specification
       (Chain pointers)
     - Fixed in ``swc_egress``. rc2 failed before the fix and passes now. Chain pointers and Corner
       cases state the rule as built.
   * - RC-3
     - serious
     - A move through a held entry reads held_named_written before the lane of the same cycle sets
       it, so the pointer becomes KNOWN with need 0 although its entry is written, and tx stops
       inside the TLP.
     - Every load takes the lanes of its own cycle into account.
     - ``review`` run, case rc3 (``make review-bad``), pipeline model (FAULT 7), specification
       (Chain pointers)
     - Already handled. The move from a held entry sets need from held_named_written or a lane of
       the same cycle that shows the entry of held_next, as Chain pointers states. rc3 passes.
   * - RC-4
     - serious
     - The head refill pipeline is not specified: read literally a TLP is requested twice, and with
       in-flight reads masked a class gets one pick every two cycles, 0.50 beats per cycle for
       1-beat TLPs against 0.536.
     - State which pointers are masked while their read is in flight, when a second refill may issue
       and when it is dropped.
     - ``smalltlp``, specification (Requests)
     - Fixed in the specification. Requests states the early read and when it is kept, ``rd_same``
       for a cell granted in the previous cycle, the refill of the class's next first cell after a
       granted refill, and when a refill is dropped. Stored back-to-back 1-beat TLPs reach 100% of
       port rate on ``smalltlp``.
   * - RC-5
     - serious
     - An egress waiting for credits repeats its early read with need 1 on one link row every cycle,
       and a link slot for the same row never goes: the case of RB-2 returns, and the ageing of RB-2
       is not in the revision C text.
     - Write the ageing into the revision C link writes, and keep the entry of a dropped read as
       held.
     - ``review`` run, case rc5 (``make review-bad``), specification (Link writes)
     - Open in part. A slot that has waited four cycles takes its pair's link read port for one
       cycle, as Link writes states, and rc5 passes. Keeping the entry of a dropped read as held is
       not built and not tested. Corner cases states that such an entry is not kept.
   * - RC-6
     - serious
     - Only the request nearest the round-robin pointer subtracts the cells admitted in the previous
       cycle: with 40 cells free and 17 not yet counted, two 17-cell posted requests are both
       admitted.
     - The request nearest the round-robin pointer is judged against free_shared less the posted
       cells admitted in the previous cycle. Every other posted request is judged against that room
       less every posted request of the cycle, its own included, plus its own cells.
     - ``review`` run, cases rc6 and rc6_own (``make review-bad``), ``threshold``, specification
       (Admission)
     - Fixed. The case of the row was already handled, and rc6 passes. A second form was not: an
       ingress admitted in the previous cycle was weighed by that TLP alone, and its new request was
       left out. With host 0 and drive 2 each sending a 1-cell message to drive 1 and then a 17-cell
       write, and 25 free shared cells, both writes were admitted. ``swc_bm_admit`` now takes
       room_others = shared_base_q - pending_total - weight_total, and the room of the nearest
       request is unchanged. rc6_own failed before and passes now. Admission states the rule as
       built.
   * - RC-7
     - serious
     - Rank decode, two grant-accept iterations, the row select, the write's bank choice and the
       late cancel fall into one cycle with no timing budget.
     - A budget in the timing plan and a trial synthesis and placement of the read arbiter with
       placement.
     - routed-timing report of the read arbiter (run R9)
     - Open. The Timing plan names the arbiter path as the longest of the design and gives its
       synthesized delay alone (about 850 ps to the bank rows), but no budget per stage. The arbiter
       path was among the failing paths of the first placements of revision C; after the RTL
       rounds of the Timing plan, the arbiter's own registers miss by up to 29.2 ps (2 of 66) on
       the routed design of run R9, and the bank address pins that its grants select by up to
       58.0 ps (the router's timing, SS, func); listed with the setup miss.
   * - RC-8
     - serious
     - The Murphi models still describe revision A, so RC-1 to RC-3 are unchecked counterexamples.
     - Model revision C at 2 ingresses, 1 egress, 1 class, 2 pairs.
     - ``make model`` (both models and their broken copies), specification (Protocol models)
     - Fixed. Not an RTL fault. Both Murphi models describe revision C. The pipeline model found the
       faults of RC-1 to RC-3 in earlier texts and keeps each as a broken copy (FAULT 6 to 8).
   * - RC-9
     - minor
     - The rule that a queue admits nothing while its previous admission is uncounted was dropped,
       so len(q) and pool use lag one cycle.
     - len(q) and pool use include the previous cycle's admissions.
     - specification (Admission), ``review`` run, case rc6 for the shared room
     - Fixed, checked by reading the RTL. len(q), the emptiness of q and the pool use add the cells
       admitted in the previous cycle, and the shared room subtracts them. Admission states this.
       rc6 judges requests in the cycle after an admission. No run aims at len(q) or the pools in
       that cycle.
   * - RC-10
     - minor
     - A pointer has no cell position and the turn bit no update rule, so the next two unread cells
       are undefined after an out-of-order read.
     - A position per pointer, and release only after every cell is read.
     - specification (Chain pointers, Frees and done)
     - Fixed, checked by reading the RTL. Every pointer has a 6-bit place, c for chain c after reset
       and two more at every move, from which the older pointer, the staging slot and the TLP of a
       cell follow. The done event and the credit release wait until every cell of the TLP has
       arrived, counted down from its cell count. No case aims at this.
   * - RC-11
     - minor
     - One queue may hold two open TLPs, while the per-queue state covers one.
     - An unwritten cell is held as an open reference, its ingress and tail 0 or tail 1 of that
       ingress's open TLP. Each ingress keeps its own predecessor, remaining count and two successor
       registers.
     - ``review`` run, case rc2 (a predecessor that is an unwritten cell of a TLP open at another
       ingress), specification (Link writes)
     - Already handled, checked by reading the RTL. An ingress has at most one open TLP, so open
       TLPs of several ingresses in one queue are held apart. Link writes now gives this state in a
       table. rc2 passes.
   * - RC-12
     - minor
     - The corner cases say first two cells written, elsewhere queue order.
     - First two cells in queue order.
     - specification (Queues and link entries, Corner cases)
     - Fixed in the specification, which says the first two cells in queue order in both places. The
       RTL announces a cell whose predecessor reference is empty, which is one of the first two
       cells in queue order (checked by reading).
   * - RC-13
     - minor
     - Counted as used until freed conflicts with admission counting and the 36 tail cells.
     - Admission counts a TLP's cells from admission until every cell is read, and the queue tails
       by 18 cells and one more per class whose pointers both await.
     - specification (Queue tails and frees, Admission)
     - Fixed in the specification, checked by reading the RTL. The phrase "counted as used until
       freed" is gone. The gap between the admission count and the free map is RB-4.
   * - RC-14
     - minor
     - A hand-off cell has no progress bound against the link slots.
     - None yet. Age hand-off cells as slots are aged.
     - not covered by a run, specification (Corner cases)
     - Listed, checked by reading the RTL. A hand-off cell takes only a pair whose link write port
       no slot and no late own entry holds, and has no age. Corner cases states it as a known
       limitation.
   * - RC-15
     - minor
     - At 7 banks the model gives 92.7% on workload, 95.8% at 17 beats and a gap of 13 cycles,
       against the requirement that full rate holds from 7 to 9 banks.
     - Listed as a miss. The bank count stays at 8. While the last pair ranks last, its single
       bank takes no cell when read requests name it, one at 9 banks and two at 7 (Cell
       placement). Below 8 banks the own-entry cells that find no pair with a free link write port
       go after the other cells, so that link-busy pairs do not stand idle, and an ingress whose
       cell got no pair goes first in the next cycle, so that no ingress falls behind. At 7 banks
       this brings every even size and the odd sizes 19, 21 and 25 to 33 beats to their targets.
     - the testbench runs and every size from 1 to 33 beats on the RTL at 7, 8 and 9 banks,
       ``make buffer-model``, specification (Memories, Bank count)
     - Listed. At 7 banks 10 of the 33 sizes stay under their targets, the odd sizes from 1 to 17
       beats and 23 beats (51.8% against 53.6 at 1 beat, 77.3 against 80.4 at 3, 96.8 at 17 and
       98.6 at 23 against 99.0). ``workload`` gives 94.0% with a gap of 12 cycles inside a TLP, and
       ``mixes`` gives 94.0% on the workload mix at both of its draws, above the model's 92.7, with
       gaps of at most 8 cycles; other draws leave gaps of 9 cycles. 9 banks meet every target.
       Memories and Bank count state the miss.
   * - RC-16
     - minor
     - The interface row for two ingresses into one queue and the cost section's cut figures are out
       of date.
     - Both updated with the design specification.
     - none (documents)
     - Fixed in the documents. The interface row gives one admission per queue per cycle, the other
       a cycle later at the earliest, and each TLP whole, as the RTL does (checked by reading). The
       cut table of the specification counts both read buses of an outer pair (1,779 wires against
       4,495 usable tracks, 40%), and its figures add up. Cell count gives the synthesized
       count of run R9.
   * - TB-1
     - serious
     - rx_ready is registered, and a configuration request closed rx only once its last beat was
       in the rx edge register. The beat offered in the next cycle was still taken, so a TLP right
       behind a window write was decoded with the old window, against the interface's rule that
       TLPs after a configuration write use the new value.
     - The request's last beat closes rx while it is still at the pins.
     - ``routing`` (window write, then a TLP to the new window on the same rx)
     - Fixed.

