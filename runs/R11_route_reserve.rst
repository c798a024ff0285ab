R11: the refill rank, the 7-bank placement rules and the global-routing reserve
==============================================================================

Run R11 laid out the RTL of commit 1ca8aa5 with the flow of commit 05375de, from synthesis to GDS
with ``make layout`` on 7 threads on an empty build folder. The later commits on main change the
testbench, the documents and CI, and the RTL only in logic that is generated below 8 banks, whose
synthesis gives the same netlist, byte for byte. It is the run that the README, the layout
picture and the chain report come from.

Cause
-----

* Setup at SS in func had slowed from -71.6 ps in sign-off's timer on R9 to -130.3 ps on R10, on
  the same path families, while synthesis estimated R10's netlist faster than R9's.
* The plan's workload mix at 8 banks held 98.6% on the lowest egress once the buffer had filled
  (16,000 cycles after 3,000 of warm-up), always at a drive port. The 99.2% of the plan came from a
  window of 2,000 cycles that began 400 cycles after the traffic started.
* At 7 banks the single bank of the last pair sat out every cycle in which a read named its bank
  while it ranked last, and the workload mix fell to 90.5%, under the 92.7% of the buffer model.

Both earlier layouts were built again from an empty build folder, R9 at a81b287 on 6 threads and
R10 at 513016b on 8 threads (the same RTL, constraints and flow as the runs of those names). Both
came out exactly as recorded (R9 -70.2 ps and 484,455 components after the ECO round, R10 -143.6
ps and 486,218), and a placement of R10's netlist on 6 threads equalled the one on 8. The table
gives the worst setup slack at SS in func at the end of each step, from the router's reports and
logs, with the parasitics that the step uses (estimated from the placement up to the clock tree,
from the global routes at global routing, extracted after detailed routing).

===============================================  ==========  ==========
step                                             R9 (ps)     R10 (ps)
===============================================  ==========  ==========
global placement                                 -153.8      -212.1
detailed placement                               -136.5      -230.1
timing repair after placement                    +21.1       +5.9
clock tree, after its timing repair              -92.9       -26.8
global routing, before its timing repair         -312.3      -419.3
global routing, after its setup repair           -105.5      -195.1
global routing, end of the step                  -162.6      -257.7
detailed routing, before the ECO round           -123.0      -164.4
after the ECO round                              -70.2       -143.6
===============================================  ==========  ==========

R10 was ahead of R9 up to the clock tree with the estimated parasitics, and fell 107 ps behind as
soon as the global routes were used. On the final databases of the global-routing step, the same
timer read R9 at -97 ps with estimated parasitics and -210 ps with the global routes, and R10 at
-114 and -288 ps: the estimate of R10's placement was 17 ps worse than R9's, its routes 78 ps
worse.

The placements differ from global placement on. R9 placed the six ingress units in the north half
of the central channel (their centroids at x 121 to 155 um, y 134 to 165 um) and the buffer
manager along the south band. R10 placed all six ingress units in the south-east, beside the
south bank of pair 1 (x 234 to 256, y 37 to 87), the egress units in the north, and the next map
and free map in the south-west corner (x 16 to 28), with the egress request registers drawn after
them to x 23 to 85. The longest request paths then ran 260 to 280 um from the west of the channel
to the pins of pair 3 at x 308 (R9: about 185), and the write-data paths from the south-east to
pair 2 at the west edge. The global routes overflowed most in the two south-east bins of the core
(3,382 of 11,902 tracks over), where R9's overflow sat in the middle of the channel. The
worst path at the end of R10's global routing was an egress request address into the address of
pair 3's south bank.

The netlists differ by 4,464 cells (the Unsupported Request fields, the completer registers and
the refill rule), none on the failing paths. The change of arrangement came from the placer, which
settles the arrangement of the units afresh from small changes of the netlist: the placement of
R10's netlist moved every unit.

The drive egresses lost their cycles between TLPs. After a 9-cell posted TLP the refill request of
the posted head ranked 3 until the staging cells were empty, lost its bank to other egresses for
several cycles, and its grant needed four more cycles to reach tx. The one-cell read behind it must
wait for that posted TLP, so the link idled, 162 to 210 cycles of the window at ports 1, 2, 4 and
5. The write side at the host ingresses (3.20 cell writes a cycle against 3.23) was measured too:
freeing write capacity there only turned into more posted-threshold refusals, and the rate stayed.

At 7 banks the sit-out rule kept the pair out in 44% of the cycles. With one read naming the bank,
the bank was read in about half of them, so the cell placed then would mostly have been written at
once. Cells that write their own link entry also took pairs whose link port was held, and those
pairs stayed idle.

Fix
---

* Global routing keeps 15% of every layer's tracks in reserve instead of 25% (``flow/fastroute.tcl``,
  sourced at the floorplan). The placer's routability step reads the same capacity.
* A head refill ranks high once the committed TLP has been read in full and six beats or fewer are
  staged (``DRY_BEATS`` in the egress), from registers only.
* At 7 banks the single bank sits out only while two read requests name it, and cells that write
  their own entry go first only as far as there are pairs with a free link port. At 8 banks no
  logic is built for either, and the netlist of the placement unit is unchanged.
* The testbench's ``workload`` run measures 16,000 cycles after 3,000 of warm-up, and the new
  ``mixes`` run (``make bench-banks``) measures the workload mix and a write mix at two draws over
  the same window at 7 and 9 banks.

Same netlist, two reserves
--------------------------

The RTL of 1ca8aa5 was laid out twice side by side on 7 threads, once with the flow as before
(25% reserve, run R11a, kept only for this table) and once with the 15% reserve (R11):

===============================================  ==========  ==========
step                                             R11a (ps)   R11 (ps)
===============================================  ==========  ==========
detailed placement                               -297.3      -290.6
clock tree, after its timing repair              -23.5       -13.5
global routing, before its timing repair         -249.7      -179.2
global routing, after its setup repair           -131.2      -83.6
global routing, end of the step                  -176.1      -88.4
detailed routing, before the ECO round           -113.9      -72.0
after the ECO round                              -103.4      -69.8
TNS after the ECO round                          -79.9 ns    -8.0 ns
tracks over the derated capacity (first route)   12,259      899
===============================================  ==========  ==========

Both detailed routes ended with no violation, in 2.4 and 1.7 minutes. With the smaller reserve
the global routes no longer detour round the gcells that detailed routing fills anyway, the
repairs at global routing work on the delays that the routed design has, and the step's own
rerouting after its repairs costs 5 ps instead of 45. The placements of R11a and R11 differ as
well, because the placer's routability step reads the capacity, so the gain is not the
reserve's alone.

Layout
------

The whole ``make layout`` took 49 minutes on 7 threads, beside the layout of R11a; GDS was
written after 24 minutes, and detailed routing took 1.7 minutes.

==========================================  ==================================================
synthesis                                   200,709 cells, 42,415 registers, area 43,212 um2;
                                            estimate -137 ps (R10: 199,273 cells)
utilization                                 65.1% at the floorplan, 73.9% routed (R10: 64.9%
                                            and 74.0%)
components in the routed design             487,301, of them 267,292 standard cells (21,177
                                            hold buffers) and 212,863 fillers and decaps
router violations                           0
global route                                899 tracks over the derated capacity at the first
                                            route (R10: 11,902)
flow setup, SS, func                        -72.0 ps routed before the ECO round, -69.8 ps
                                            after it (TNS -8.0 ns, 705 failing endpoints)
flow hold, SS                               +5.2 ps
SLVT share                                  23.85% of cells, 17.92% of their area (at most 28%)
==========================================  ==================================================

Clock measurement (``make measure``, one corner loaded, no derate):

==============================  ===============  ===============  ======================
figure                          SS               FF               limit (plan's own)
==============================  ===============  ===============  ======================
core_clk latest register        663.0 ps         402.8 ps         588 ps (SS missed)
spread over the four groups     63.8 ps          44.4 ps          59 ps (SS missed)
test_clk latest register        673.9 ps         407.4 ps         1,250 ps
SRAM pins from register mean    +8.9 to +89.4    +3.8 to +46.1    banks +10 to +120,
                                                                  links within 40
==============================  ===============  ===============  ======================

Own tests on the routed netlist: chain report with 16 chains in groups of 10,576, 10,659, 10,588
and 10,588 registers (every rule met); SCAN SHIFT PASS (128,694 tx gate edges checked, 8,381 with
the enable unlike the test enable); SCAN CAPTURE PASS (four patterns).

The ECO stage of ``make layout`` is part of every layout. No ECO script or metal patch was
written for R10 or R11 alone, so none is left outside the build.

Sign-off in parts
-----------------

Each run below read the routed design of R11 from main at commit aeef97e or later, whose layout
inputs are those of 05375de. The first runs went beside the layout of R11a and the CI check, and
the machine ran out of memory: the kernel stopped two timer sessions (func at SS and TT) of the
first timing run, so that run and the first run of the layout checks were stopped and started
again with fewer sessions side by side.

``signoff run signoff/swc_core.toml --only lock,design,bench,coverage,gatesim,size,equiv,rtl,structure,crossings,placement,goals,mutants -j 4``
(``build/signoff/function``)::

    PASS  design       14 of 14 items passed, 55 s
    PASS  size         2 of 2 items passed, 57 s
    PASS  placement    4 of 4 items passed, 113 s
    PASS  structure    6 of 6 items passed, 140 s
    PASS  equiv        6 of 6 items passed, 406 s
    PASS  crossings    6 of 6 items passed, 3660 s
    PASS  gatesim      24 of 24 items passed, 5832 s
    PASS  coverage     3 of 3 items passed, 6490 s
    PASS  bench        16 of 16 items passed, 6840 s
    PASS  rtl          7 of 7 items passed, 7665 s
    PASS  mutants      2 of 2 items passed, 10615 s
            note: survivor 1 (all): rtl/swc_egress.sv:464: bit 3 of 'head_info_q[c]' stuck at 0
            note: survivor 95 (control): rtl/swc_egress.sv:142: ptr_info_n[27] stuck at 0, follow_valid
            note: survivor 98 (control): rtl/swc_bm_link_write.sv:183: cell_first[3] stuck at 1, cell_avoid_valid
            note: survivor 101 (control): rtl/swc_bridge_cfg.sv:285: u_bridge_cfg.rst_q stuck at 1
            note: survivor 107 (control): rtl/swc_bm_place.sv:274: 'slot_port[sl][port] && target[pair]' stuck at 0
    PASS  goals        5 of 5 items passed, 0 s

The mutant draws give 29 of 30 over all modules and 16 of 20 in control logic, three more control
mutants being equivalent. Survivor 98 is new against R10's draw.

The bench figures of that run: port rate 99.7% over the window from 3,879 to 22,695 ns,
cut-through 12 cycles, credit start 2 cycles, bankstress 99.5%.

The first ``--only lock,routing,macros,grid,antenna,drc,lvs,levels,faults`` run reported, before
it was stopped::

    N/A   antenna      the kit has no antenna rules
    PASS  grid         7 of 7 items passed, 145 s
    PASS  lvs          7 of 7 items passed, 551 s
    PASS  macros       11 of 11 items passed, 1322 s

``--only lock,routing,macros,drc,levels,faults,antenna -j 2`` (``build/signoff/layout_checks``)::

    N/A   antenna      the kit has no antenna rules
    PASS  macros       11 of 11 items passed, 976 s
    PASS  routing      6 of 6 items passed, 3029 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

The drc check of that run had not reported when the session that ran it ended.

``--only lock,parasitics,corners,sdc,constrained,exceptions,slack,clocks,electrical -j 2``
(``build/signoff/timing``) extracted the parasitics and ran two timer sessions at a time, 25 to
45 minutes each. The sessions read (worst setup and hold over every path group,
from each session's ``sta.tsv``, and the slew report):

=======  ======  ============  =========  ==================================
mode     corner  setup         hold       slew over 320 ps
=======  ======  ============  =========  ==================================
func     SS      -53.6 ps      +12.9 ps   41 pins, at most 385.7 ps
func     TT      +144.4 ps     +11.5 ps   none
func     FF      +199.0 ps     +2.8 ps    none
shift    SS      +1.240 ns     +12.9 ps   41 pins, at most 385.7 ps
shift    TT      +1.456 ns     +11.5 ps   none
shift    FF      +1.505 ns     +2.8 ps    none
capture  SS      +5.258 ns     +12.9 ps   41 pins, at most 385.7 ps
capture  TT      +5.427 ns     +11.5 ps   none
capture  FF      +5.516 ns     +2.8 ps    none
=======  ======  ============  =========  ==================================

Of that run's checks, parasitics and corners passed, and slack (62 of 63 items) and electrical
stood open on their rows of the open list; sdc, constrained, exceptions and clocks had not
reported when the session that ran it ended.

The func SS miss is 197 of 87,545 setup endpoints, TNS -2.33 ns. Its worst path runs from
``g_ingress[2].u_ingress.head[4]`` to ``u_buffer_mgr.u_link_write.pred_fresh_q[0]``, and most of
the failing endpoints are reached from one egress request register,
``g_egress[2].u_egress.req_addr_q[1][5]`` (the link write's slot and older registers, the address
and enable pins of pair 3's banks and the link-memory write enables).

``make mode-timing`` (the router's timer, with sign-off's SS parasitics at every corner, so its TT
and FF lines are not extracted at their corner)::

    func     SS  setup     -54.2 ps  TNS    -2.54 ns  failing   211  hold    12.9 ps
    func     TT  setup     132.8 ps                                  hold    11.5 ps
    func     FF  setup     198.6 ps                                  hold     2.9 ps
    shift    SS  setup    1239.3 ps                                  hold     3.3 ps
    shift    TT  setup    1456.5 ps                                  hold    11.5 ps
    shift    FF  setup    1504.7 ps                                  hold     0.9 ps
    capture  SS  setup    5251.7 ps                                  hold    12.9 ps
    capture  TT  setup    5416.3 ps                                  hold    11.5 ps
    capture  FF  setup    5512.1 ps                                  hold     2.9 ps

``make ci`` on a clean clone of aeef97e with an empty HOME ended with exit 0 after 117 minutes,
beside these runs. Its own checks passed, with the floorplan utilization and the 7-bank rates
printed as open.

R11 was built again from an empty build folder at commit 711a1fc (``make layout`` on 7 threads)
and came out exactly as before: the ECO round ended at -69.78 ps, TNS -7.99 ns, hold +5.21 ps,
and the picture and the chain report were unchanged. The runs below read that database from main
at commit e326f08, whose RTL change is generated below 8 banks only.

``--only lock,drc,lvs,grid,macros,routing,placement,antenna,levels,faults,frozen,rebuilt,record -j 2``::

    PASS  grid         7 of 7 items passed, 251 s
    PASS  placement    4 of 4 items passed, 286 s
    PASS  macros       11 of 11 items passed, 326 s
    PASS  lvs          7 of 7 items passed, 913 s
    PASS  routing      6 of 6 items passed, 5209 s
    PASS  drc          3 of 3 items passed, 9074 s
            note: the deck ran on 154 of the die's 770 windows; --seed draws others
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for swc_core

``--only lock,design,bench,coverage,gatesim,size,equiv,rtl,structure,crossings,goals,mutants -j 4``::

    PASS  design 14 of 14, size 2 of 2, structure 6 of 6, crossings 6 of 6, equiv 6 of 6
    PASS  gatesim      24 of 24 items passed, 11281 s
    PASS  coverage     3 of 3 items passed, 11360 s
    PASS  rtl          7 of 7 items passed, 12611 s
    ERROR bench        verilator had not finished after 180 minutes
    ERROR mutants      verilator had not finished after 180 minutes
    ERROR goals        no bench figure measured

The bench and mutant builds ran beside the timer sessions, the layout checks and the power run.
The timing run again reported parasitics and corners passing and slack (-53.6 ps, 197 endpoints)
and electrical (41 pins) open, with the same figures; its sdc, constrained, exceptions and clocks
checks, and the power and IR run, had not reported when this record was written.

R11 was built a third time from an empty build folder at commit 407dd32 (``make layout`` on 7
threads, 107 minutes beside ``make ci`` and sign-off's gate-level bench) and again came out
exactly as before: the ECO round ended at -69.78 ps, hold +5.21 ps, and the picture and the chain
report were unchanged. With the bench of b884409, whose runs and configuration accesses have
processes of their own (``runs/B1_bench_build.rst``), these sign-off runs read it:

``make function`` at 407dd32 (inside ``make ci``)::

    PASS  bench        16 of 16 items passed, 1175 s
    PASS  coverage     3 of 3 items passed, 1250 s
    PASS  mutants      2 of 2 items passed, 2125 s
            29 of 30, and 16 of 20 in control logic (3 others proved equivalent); survivors 1, 95,
            98, 101 and 107, as before

``--only lock,gatesim -j 4``::

    PASS  gatesim      24 of 24 items passed, 2731 s

``--only lock,design,bench,placement,macros,goals -j 4``::

    PASS  placement    4 of 4 items passed, 134 s
    PASS  bench        16 of 16 items passed, 752 s
    PASS  macros       11 of 11 items passed, 839 s
    PASS  goals        5 of 5 items passed

Not run on R11: the hand-off views and their read-back.

Item by item against the requirements
-------------------------------------

* Setup at SS in func: -53.6 ps in sign-off's timer, against -71.6 ps on R9 and -130.3 ps on
  R10. The target is still missed, on 197 endpoints.
* The workload mix at 8 banks: 99.7% on the lowest egress over 16,000 cycles after 3,000 of
  warm-up, at every draw; the ``workload`` run failed on 513016b (98.6%) and passes.
* The workload mix at 7 banks: 93.5 to 93.6% in the ``workload`` and ``mixes`` runs, above the
  92.7% of the buffer model; the ``mixes`` run failed on 513016b on its rate and still fails on
  the gap bound inside TLPs (9 to 17 cycles against 8). The sizes at 7 banks are better than on
  513016b at most sizes, but worse at 3 beats (75.1 against 76.7%) and 6 beats (97.1 against
  99.0%, now under its target); with the 7-bank placement rules alone the banks run stayed at
  95.1% of target or more at every size, so the loss came in with the refill rank. The run
  measures each size over one window of 800 cycles, and the slowest port moves by 0.4 to 1.2
  points at odd sizes with the start of the window. Averaged over six windows, and over one
  window of 4,000 cycles (77.5% at 3 beats, 99.6% at 6 beats), the merged RTL was at or above
  513016b at every size (a probe with extra windows, outside the repository). In the first window
  at 3 beats the refills that rank high rose from 344 to 1,286 grants per 1,000 cycles and read
  the single bank 186 times instead of 60, and 26 fewer cells were written.

  A later change, generated only below 8 banks, puts an ingress whose cell could go and got no
  pair first in the next cycle. With about 3.1 pairs free per cycle for about 5 head cells, the
  rotating order had let single ingresses fall behind over the 800-cycle window (at 6 beats
  ingress 4 got 389 of the 400 cells it needed), while the total write rate was that of 513016b.
  The 8-bank netlist is unchanged, so R11 stands. At 7 banks (``make bench-banks``):

  ======================================  ===========  ===========  ===========
  figure                                  513016b      R11 RTL      now
  ======================================  ===========  ===========  ===========
  sizes under target in ``banks``         18 of 33     13 of 33     10 of 33
  ``banks``, 3 / 6 beats                  76.7 / 99.0  75.1 / 97.1  77.3 / 99.6
  ``workload``, draw 1                    90.5         93.5         94.0
  ``mixes``, workload mix, draws 2 / 3    90.8 / 90.6  93.6 / 93.5  94.0 / 94.0
  ``mixes``, longest gap in a TLP         10           17           8
  ======================================  ===========  ===========  ===========

  The ``banks`` figure is now lower than on 513016b at 2, 4, 10 and 20 beats, by 0.1 to 0.4
  points, each still over its target; averaged over six window starts it is at or above at every
  size. The ``mixes`` run now passes at 7 banks. Draws 4 and 5 of it still leave gaps of 9 cycles,
  and ``workload`` one of 12.
