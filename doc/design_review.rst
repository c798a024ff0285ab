======================
swc_core design review
======================

The plan was reviewed before design work by reviewers who had no part in it. They worked concrete
cases through it by hand, and each finding below is a case that failed. The rows DR-1 to DR-11
come from the first review and R2-1 to R2-6 from a second reading of the plan. The fixes are part
of the design specification. The last column names the testbench run (``+test=...``), model or
report that covers each case. Results are recorded with the runs.

.. list-table::
   :header-rows: 1
   :widths: 7 8 33 30 22

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - DR-1
     - serious
     - Each cell's bank was fixed one cell ahead but checked against the reads of its own write
       cycle, and reads never gave way. With six ports of 17-beat TLPs a bank is read in about
       40% of cycles, so writes failed often, the ingress FIFO filled, rx_ready dropped inside a
       TLP and a cut-through egress ran dry. Placing writes after the reads of the same cycle also
       missed the period by about 180 ps.
     - The bank is chosen when the cell is allocated, against the write-slot table of pairs
       claimed for its write cycle. Writes come before reads, and the one-cycle chase with the
       staging cells makes up a read that waited.
     - ``model/swc_pipeline.m``, ``workload`` (port_rate_pct at least 99), ``bankstress`` (gap
       bound), placed-timing report of the allocation path
   * - DR-2
     - serious
     - Every TLP starts a new cell. 1-beat TLPs at full rate need six writes and six reads per
       cycle against four, and 3-beat TLPs need exactly four. The budget held only for whole
       cells.
     - The specification states the rate held for each TLP size. It is full rate for even sizes
       and from 13 beats, and at least the Gen4 x4 link rate for every size.
     - ``sizes`` (1, 2, 3 and 17 beats against the table)
   * - DR-3
     - serious
     - With one head register per class and nothing behind it, back-to-back 2-beat TLPs of one
       class reached 67% of port rate and 1-beat TLPs 33%.
     - The next TLP is picked as soon as the committed TLP is fully read into staging. A one-cell
       head's link drives the next head refill in the cycle it arrives.
     - ``smalltlp`` (no idle cycle on tx between back-to-back 1- and 2-beat TLPs)
   * - DR-4
     - serious
     - The fallback of two next-cell addresses per link entry could not be filled with
       allocation one cell ahead and one reserve per queue. A two-cycle chase moves exactly one
       cell every two cycles, so a lost read is never made up.
     - The one-cycle chase is the design and is timed at the first placement. If it misses,
       allocation moves two cells ahead with two reserves per queue (36 cells).
     - placed-timing report of the chase path, ``workload``
   * - DR-5
     - serious
     - A host sends one-cell reads to a drive that holds its non-posted credits at zero. Reads
       were admitted while any cell was free and credits were returned on entry, so the reads
       filled the buffer, a read at the host ingress head blocked a posted write, and the drive's
       completions could not enter. The switch deadlocked.
     - Credits are released when a TLP's cells are freed. Non-posted and completion TLPs have
       per-port pools that match the advertised credits, so they never wait for room. Posted
       TLPs share the rest by dynamic thresholds and may wait.
     - ``model/swc_messages.m`` (deadlock), ``npblock`` (posted writes and completions keep
       flowing while a drive withholds non-posted credits)
   * - DR-6
     - serious
     - With scan_en constant at 0 every group gate enable is constant, and the timer then passes
       no clock edge through the ASAP7 gate. The flow would time and repair nothing.
     - The flow's SDC leaves scan_en and test_mode free. Only the sign-off modes fix them by case
       analysis.
     - CI placed run, which fails on an unclocked register or unconstrained endpoint, and the
       first placed-timing report, which must show register endpoints
   * - DR-7
     - serious
     - A north-south cut through a middle bank column had to carry every ingress bus, every
       pair read bus and the pass-through, 3,072 wires against about 2,950 usable east-west
       tracks.
     - One central channel holds both crossbars and the cell-wide logic, and the ports run
       beat-wide buses to it. The worst cut now carries 1,732 wires against 3,328 usable tracks.
     - global-route congestion of the first placement, track table in the specification
   * - DR-8
     - minor
     - Every macro input needs about 50 ps of hold (up to 13,000 hold buffers), and about 15,000
       enabled register bits would each need a mux. Neither was in the cell or area budget.
     - Wide enabled registers are clock-gated, the SRAM clock latency is planned, and channel
       area is kept beside the macro input pins.
     - cell count of the first synthesis, hold buffers counted after the first clock tree
   * - DR-9
     - minor
     - At alpha = 1/4 a posted TLP of many cells could never be admitted, because the threshold
       stays below its size even with the buffer empty.
     - The maximum payload is 512 bytes (17 cells), and a TLP into an empty queue is admitted
       whenever it fits in the free shared cells.
     - ``threshold`` (alpha 1/4, maximum-size posted TLPs)
   * - DR-10
     - minor
     - scan_en is constant in every sign-off mode, so no mode times it, yet the shift order
       depends on it reaching the phase counter and all four gate latches before the first edge.
     - scan_en changes only with test_clk stopped for at least one group period, and the flow
       bounds it over four test-clock periods.
     - ``shift``, scan shift simulation on the routed netlist (protocol asserted, each group
       changing only on its own edge)
   * - DR-11
     - minor
     - A host TLP outside its drives' windows went back up to the same host, and with both hosts
       enumerating the same bus numbers an ID-routed TLP matched drives in both virtual switches.
     - Every lookup is limited to the ingress port's virtual switch. An unmatched host request
       gets an Unsupported Request, and an unmatched posted TLP is dropped and counted.
     - ``routing`` (both hosts on the same bus numbers, unmatched requests from each host)
   * - R2-1
     - serious
     - Reads R2 to R4 followed a read R1 that used the last non-posted credit and were read ahead
       into the three staging cells. A 17-beat posted write then had credits and the right to
       pass them, but no staging room. If the link partner returns non-posted credits only after
       it receives posted writes, the port deadlocks.
     - Staging holds only cells of TLPs that the scheduler has picked, with their credits taken.
       A TLP not yet picked keeps only its first cell, in its class's head register.
     - ``npblock`` (reads queued behind exhausted non-posted credits, then a maximum-size posted
       write), ``model/swc_messages.m``
   * - R2-2
     - serious
     - With 17-beat TLPs at full rate on six ports each pair is written in 79% of cycles. If every
       egress asks for one random bank per cycle, a pair serves a read with probability about
       0.61, which gives 2.4 reads per cycle against the 3.2 needed.
     - Open. Each egress offers two candidates (continuation and head refill), and a
       refused read is asked again the next cycle while staging covers three cells. Whether that
       holds 99% is measured. If it misses, allocation will also spread the cells of each queue
       over the pairs by expected read cycle, and egresses will offer more than one next-cell
       address.
     - ``workload`` and ``sizes`` (17 beats on every port), at 8 banks and at 7
   * - R2-3
     - serious
     - The plan had a register after the pick in the central egress and another at the pins, so a
       credit captured at edge n gave beat 0 at the port at n+3, against the two cycles required.
     - The credit register, counters, pick, head registers, staging and tx register form one unit
       with no register between pick and tx register. The tx register drives the pins directly
       within the 500 ps output budget.
     - ``latency`` (credit_start_cycles at most 2), placed-timing report of the credit path and
       the tx outputs
   * - R2-4
     - serious
     - The plan let any non-posted or completion TLP pass an older posted TLP when RO was set. A
       host that writes a drive register and reads it back with RO could then read the old value.
     - The rule is stated by TLP type. RO lets completions and non-posted requests with data pass
       posted TLPs, and never read requests.
     - ``ordering`` (a read with RO held behind a posted write without credits, a completion and
       a request with data with RO passing it), ``model/swc_messages.m``, the reference model
   * - R2-5
     - serious
     - The two banks of a pair keep their link entries in the two halves of one link-memory row.
       A write to bank 0 row 5 with a read of bank 1 row 5 in the same cycle gives a masked write
       and a read of one address, whose read data is undefined. A wrong next address loses the
       rest of a queue.
     - A read waits when its row equals the row written in its pair that cycle. The link memory
       model returns unknown data and flags the collision.
     - ``bankstress`` with the link memory model's check, ``model/swc_pipeline.m``
   * - R2-6
     - serious
     - A dropped posted TLP never had cells, so nothing released its credits, and after as many
       stray writes as the advertised posted credits the host could send no more posted TLPs. A
       replaced request released a completion credit instead of the non-posted credit it used.
     - A dropped TLP releases its credits at its last beat. A replaced request releases
       non-posted credits of its original size.
     - ``routing`` (more unmatched posted writes than advertised posted credits, then traffic
       still flows, and credits checked per class)
