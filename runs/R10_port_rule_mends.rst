R10: the layout of the RTL with the five port-rule mends
========================================================

Run R10 laid out the RTL of commit 862abbd from synthesis to GDS with ``make layout`` on 8
threads, on an empty build folder. The constraints, floorplan, grid, scan, clock-tree, repair
and ECO scripts are R9's. It is the run that the README, the layout picture and the chain report
come from.

Cause
-----

Five faults of the RTL of a81b287 were seen at the ports, each in a run of the testbench that was
written for it and seen to fail on that RTL:

* the slot control fields of an ingress cell FIFO loaded on every beat at the fill pointer, so the
  later beats of a request answered with Unsupported Request overwrote the FIFO head when the FIFO
  was full (``urfull``, part of the ``routing`` run);
* the link write's successor hand-off took the last port whose head named an open cell, also a
  port whose first cell waited behind the picked one, and the queue stopped (``handoff``);
* a head refill from the later chain pointer passed first cells of the earlier chain, so TLPs of
  one ingress and class left out of order (review row RC-1, ``inorder``);
* at 7 and 9 banks the single bank of the last pair took as many writes as a pair of two and
  missed the rate (``banks``, ``make bench-banks``);
* Unsupported Request completions carried byte count 4 and lower address 0 whatever the request,
  a locked read got Cpl, completer IDs came from the primary bus register, and a Type 1 request to
  a drive's link was forwarded for every device number (``cplfields``, part of ``routing``).

Fix
---

* The slot control fields load only on kept beats.
* The hand-off matches only a head cell that can be placed now: the picked first cell of its
  queue, or a cell that is not a first cell.
* A refill takes the later pointer only while every cell it passes is known not to be a first
  cell, in the request and on arrival (the plan, Requests). RC-1 is closed.
* With an odd bank count the last pair sits out a cycle in which a read names its bank while it
  ranks last. At 8 banks no logic is built for it.
* Unsupported Request fields are computed at header decode, each bridge captures the bus and
  device of the configuration writes it completes, and a Type 1 request to a drive's link for a
  device other than 0 is answered with Unsupported Request by that drive's bridge.

``make bench-faults`` brings each fault back with a patch in ``tests/cases/bench_faults`` and sees
its run fail (handoff, inorder and three routing patches). The ``banks`` run at 9 banks failed on
a81b287 and passes now. At 7 banks it still misses every odd size and the workload (listed).

Layout
------

The whole ``make layout`` took 64 minutes, with the bench and the early sign-off check running
beside it. Detailed routing took 3 minutes.

==========================================  ==================================================
synthesis                                   199,273 cells, 42,415 registers (R9: 194,809 and
                                            42,166), area 43,019 um2; estimate -153 ps
utilization                                 74.0% routed (R9 74.1%)
components in the routed design             486,218, of them 216,503 taps, fillers and decaps,
                                            12 macros; 23,009 hold buffers (R9 30,292)
router violations                           0
global route                                11,902 tracks over on 10,824 grid edges after
                                            repair (R9 14,024 edges)
flow setup, SS, func                        -164.4 ps routed before the ECO round (extracted
                                            parasitics), -143.6 ps after it (TNS -167.0 ns,
                                            2,542 failing endpoints)
flow hold, SS                               +5.2 ps
SLVT share                                  24.14% of cells, 18.35% of their area (at most 28%)
==========================================  ==================================================

R9 read -123.1 ps routed before the ECO round and -70.1 ps after it. R10 starts 41 ps worse,
at -164.4 ps, and its ECO round wins back 21 ps where R9's won 53 ("the wires are crowded" in its
log). The stage reports of the flow read -643.7 ps after the tree and -257.7 ps at global route
with the flow's estimated parasitics. R9's record gives -92.9 and -105.6 ps at those stages, but
does not say which report they came from, so those two pairs are not compared here. The repair
tables of the ECO and global-route steps that count the ends out of reach as met (-29.5 and -60.2
ps) are not the design's slack. The router's timer on sign-off's SS
parasitics (``make mode-timing``) reads the same families as in R9, each about 50 to 60 ps worse:

=============================================================  ===========  ========
family (start unit to end unit)                                worst (ps)   failing
=============================================================  ===========  ========
ingress head to the link write's predecessor registers         -130.2       34
egress request address to the bank and link-memory pins        -123.5       95
egress request address to the link write                       -122.7       49
ingress head registers to the bank write data                  -117.1       598
buffer manager hold row to the egress request address          -113.2       33
egress request address to the next map                         -103.2       540
egress request address to the allocator's free map             -97.8        575
credit-return ports to the egress                              -54.6        15
=============================================================  ===========  ========

The logic on these paths was not changed by the mends at 8 banks, apart from the hand-off match
term, which lies on none of them. Synthesis grew by 4,464 cells (the Unsupported Request fields,
the completer registers and the refill rule), and the placement differs from global placement on.
The cause of the larger miss was not isolated. Closing it is not part of this run.

Clock measurement (``make measure``, one corner loaded, no derate):

==============================  ===============  ===============  ======================
figure                          SS               FF               limit (plan's own)
==============================  ===============  ===============  ======================
core_clk latest register        660.4 ps         402.3 ps         588 ps (SS missed)
spread over the four groups     82.7 ps          63.5 ps          59 ps (both missed)
test_clk latest register        672.4 ps         408.1 ps         1,250 ps
SRAM pins from register mean    +14.4 to +84.0   +6.9 to +53.5    banks +10 to +120,
                                                                  links within 40
==============================  ===============  ===============  ======================

Own tests on the routed netlist: chain report with 16 chains in groups of 10,576, 10,659, 10,588
and 10,588 registers (every rule met); SCAN SHIFT PASS (no SRAM selected at any of 85,805 macro
clock edges, 128,694 tx gate edges checked, 9,672 with the enable unlike the test enable); SCAN
CAPTURE PASS (four patterns).

The ECO stage of ``make layout`` is part of every layout. No ECO script or metal patch was written
for R9 alone, so none is left outside the build.

Sign-off in parts
-----------------

Each run below read the routed design of R10 at the commits after 862abbd, which change tests,
documents and CI but no input of the layout. The runs went side by side with ``-j 2`` to ``-j 4``.

``signoff run signoff/swc_core.toml --only lock,design,bench,gatesim,size,equiv,rtl,structure,crossings,placement,goals,mutants``
(``build/signoff/function``)::

    PASS  size         2 of 2 items passed, 72 s
    PASS  design       14 of 14 items passed, 86 s
    PASS  placement    4 of 4 items passed, 128 s
    PASS  structure    6 of 6 items passed, 150 s
    PASS  equiv        6 of 6 items passed, 826 s
    PASS  crossings    6 of 6 items passed, 835 s
    PASS  gatesim      24 of 24 items passed, 4810 s
    PASS  rtl          7 of 7 items passed, 5924 s
    PASS  bench        16 of 16 items passed, 6350 s
    PASS  mutants      2 of 2 items passed, 7275 s
            note: survivor 1 (all): rtl/swc_egress.sv:463: bit 3 of 'head_info_q[c]' stuck at 0
            note: survivor 95 (control): rtl/swc_egress.sv:141: ptr_info_n[27] stuck at 0, follow_valid
            note: survivor 101 (control): rtl/swc_bridge_cfg.sv:285: u_bridge_cfg.rst_q stuck at 1
            note: survivor 107 (control): rtl/swc_bm_place.sv:212: 'slot_port[sl][port] && target[pair]' stuck at 0
    PASS  goals        5 of 5 items passed, 0 s

The mutant draws give 29 of 30 over all modules and 17 of 20 in control logic, three more control
mutants being equivalent. ``make bench`` (lock, design, bench and coverage) passed bench 16 of 16
and coverage 3 of 3, in 92 minutes on the loaded machine.

``--only lock,routing,macros,grid,antenna,drc,lvs,levels,faults`` (``build/signoff/layout_checks``)::

    N/A   antenna      the kit has no antenna rules
    PASS  grid         7 of 7 items passed, 268 s
    PASS  lvs          7 of 7 items passed, 758 s
    PASS  macros       11 of 11 items passed, 930 s
    PASS  routing      6 of 6 items passed, 3741 s
    PASS  drc          3 of 3 items passed, 5808 s
            note: the deck ran on 154 of the die's 770 windows; --seed draws others
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   faults       no [[fault]] is listed for this run

``--only lock,parasitics,corners,sdc,constrained,exceptions,slack,clocks,electrical``
(``build/signoff/timing``) extracted the parasitics in 5 minutes and ran one timer session at a
time, about 25 minutes each. It was stopped before its verdict, so none of its checks reported.
The sessions that finished read (worst setup and hold over every path group, from each
session's ``sta.tsv``, and the slew report):

=======  ======  ===========  =========  ==================================
mode     corner  setup        hold       slew over 320 ps
=======  ======  ===========  =========  ==================================
func     SS      -130.3 ps    +11.5 ps   15 pins, at most 412 ps
func     TT      +110.9 ps    +12.3 ps   none
func     FF      +178.8 ps    +2.1 ps    none
shift    SS      +1.158 ns    +17.7 ps   15 pins, at most 412 ps
shift    TT      +1.446 ns    +12.3 ps   none
shift    FF      +1.569 ns    +2.1 ps    none
capture  FF      +5.488 ns    +2.1 ps    none
=======  ======  ===========  =========  ==================================

The func SS miss is 2,140 of 87,545 setup endpoints, TNS -130.8 ns, and its worst
path runs from ``g_ingress[1].u_ingress.head[3]`` to ``u_buffer_mgr.u_link_write.pred_fresh_q[0]``.

``make mode-timing`` (the router's timer, with sign-off's SS parasitics at every corner, so its TT
and FF lines are not extracted at their corner):

::

    func     SS  setup    -130.2 ps  TNS  -132.09 ns  failing  2180  hold     6.8 ps
    func     TT  setup      77.6 ps  TNS     0.00 ns  failing     0  hold    -2.2 ps  failing 1
    func     FF  setup     153.2 ps                                  hold     2.1 ps
    shift    SS  setup    1156.9 ps                                  hold    17.6 ps
    shift    TT  setup    1445.5 ps                                  hold     1.8 ps
    shift    FF  setup    1569.5 ps                                  hold     2.1 ps
    capture  SS  setup    5203.8 ps                                  hold     6.3 ps
    capture  TT  setup    5395.5 ps                                  hold    -2.7 ps  failing 1
    capture  FF  setup    5478.7 ps                                  hold     2.1 ps

The two hold misses at TT come from SS parasitics read at the TT corner. Sign-off's func TT
session, with TT parasitics, reads +12.3 ps of hold.

The early sign-off check on the placed design (``make early``) passed lock, placement, sdc,
constrained and exceptions, in 46 minutes. The project's own checks of CI (``make ci-checks``, 33
minutes) passed on the placed design, with the floorplan utilization and the 7-bank rate printed
as open, except the capture test's bad input: its stuck scan enable sat by chain and position on
an ingress slot register behind a unit clock gate that saw no capture edge, so the capture test
passed on the bad netlist. The fault now sits on a pass-through register, clocked at every
capture edge, and ``make scan-capture-bad`` was run again alone and passed (chain 12 register
1412 unloads 0, expected 1). The whole ``make ci`` was not run again on a clean checkout.

Not run on R10: power and IR drop of both workloads, the hand-off views and their read-back, and
sign-off's capture timer sessions at SS and TT.
