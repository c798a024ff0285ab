R8: revision C of the buffer, laid out in the fixed outline
===========================================================

Run R8 took the RTL of revision C of the buffer (``doc/plan.rst``, Shared buffer) from synthesis
to GDS with ``make layout`` on 12 threads at commit 08294e9, in the outline fixed for revision B
(342.576 x 214.110 um, 73,349 um2). It is the first layout of an RTL that passes every bench run.

Cause and fix
-------------

* Port rate (revision B: workload 91.1% on the lowest egress, 1-, 2- and 3-beat TLPs at 27.5, 55.3
  and 55% of port rate). Causes, from the cycle model: each egress queue knew one next cell, so
  reads of different egresses met on a pair's single link read port; each first cell cost a second
  link write; admission held a first cell two cycles behind the FIFO head. Fix (revision C): two
  known next cells per queue with consecutive cells in different pairs, one link write per cell,
  admission ahead of the FIFO head, and placement that books the reads a cell will meet. The
  sign-off bench passes every run: workload 99.1% on the lowest egress, sizes 57.6, 99.8, 85.6 and
  99.5% for 1, 2, 3 and 17 beats.
* Timing of revision C at placement: the failing families of the first placements (placement
  slots by chained sums, the ingress window compares, the egress request forms, the free-map
  search, the read grants) were each rewritten in the RTL; placement WNS went from -125 ps to
  +42 ps with no failing endpoint (commits 44ad807 to 51063cc).
* A post-tree round of the egress requests and the admission sums (run R8c, commits 65f7c27 and
  9d4cd11) met the clock after the tree (+3.7 ps against -86.9 ps) but routed at -171.9 ps against
  -154.4 ps with 73.5% utilization against 71.3%; it was taken back (7b022b9).

Layout
------

==========================================  ==================================================
synthesis                                   194,809 cells, 42,166 flops (ceiling 224,000)
utilization                                 64.3% at the floorplan, 71.33% routed
hold buffers inserted                       621 at placement, 14,920 after the tree, 4,445 at
                                            global route, 2 in the ECO round; 18,274 in the
                                            routed design
standard cells in the routed design         252,482 (taps and fillers aside)
flow setup, SS, func                        +31.8 ps placed, -86.9 ps after the tree (TNS
                                            -35.3 ns), -155.1 ps at global route, -154.2 ps
                                            after the ECO round (TNS -167.4 ns, 3,038 failing
                                            endpoints)
flow hold, FF                               +5.0 ps
router violations                           0
SLVT share                                  16.98% of cells, 11.12% of their area (at most 28%)
==========================================  ==================================================

Clock measurement (``make measure``):

==============================  ===============  ===============  ======================
figure                          SS               FF               limit
==============================  ===============  ===============  ======================
core_clk latest register        654.0 ps         397.3 ps         588 ps (SS missed)
core_clk mean register          604.0 ps         358.3 ps
spread over the four groups     71.5 ps          54.2 ps          59 ps (SS missed)
test_clk latest register        667.7 ps         403.9 ps         1,250 ps
SRAM pins from register mean    +20.8 to +98.5   +7.9 to +52.7    banks +10 to +120
==============================  ===============  ===============  ======================

The spread comes from leaf variation inside each group after routing: at the tree each gate's
registers spread over 14 to 19 ps.

Worst routed families (flow, SS): the ingress head registers to the bank write data (1,136
endpoints, -154 ps: about 580 ps of logic and a long wire with a detour of 1.67 and weak INVx2 and
INVx3 repeaters); the egress request address to the bank and link-memory address pins and the
buffer manager's maps; ``rd_which`` and ``cell_n`` to ``order_ok_q`` (33 gates, logic alone); the
credit-return ports ``p*_cr_*`` to the request address.

Own tests on the routed netlist
-------------------------------

* Scan report: 16 chains of 2,634 to 2,637 registers in groups of 10,547, 10,539, 10,538 and
  10,538 (0.09%), every rule met.
* Shift test: SCAN SHIFT PASS. Capture test: SCAN CAPTURE PASS, no SRAM selected at any of 84,410
  macro clock edges.

Sign-off
--------

A whole run (``-j 2``) was stopped after 82 minutes, before its verdict. It had reported:

::

    PASS  lock
    PASS  design
    PASS  size
    PASS  structure
    N/A   antenna

Its drc check had finished the densest of its windows, with markers of the rule M4.W.5 (ten, on
M4 shapes 40 nm wide along x near x = 167 um, y = 19.9 to 24.2 um, beside the VIA45 stack of the
central M5 strap) besides markers of the kit's other rules in that window. The technology LEF
gives the router no such width rule. The check reads the layout in windows of 10 um, each in one
single-threaded layout session; the densest window took about 30 minutes on a loaded machine, so
drc is the longest check of a whole run.

ECO experiments on R8's routed database
---------------------------------------

* The ECO round with the repair command's extra rounds (``-all_gains -more_rounds``): -154.2 ->
  -99.4 ps, hold +5.04 ps. Taken into the flow (run R9).
* Repairing the clock tree before the ECO round: -105.8 ps, worse; not taken.

What went unchecked
-------------------

* No sign-off run reached its verdict on R8.
* Shift-mode power and IR drop, and the hand-off views, were not run on R8.
