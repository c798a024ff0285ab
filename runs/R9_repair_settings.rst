R9: the router's repair settings, the ECO rounds and the whole sign-off
=======================================================================

Run R9 laid out revision C again, from synthesis to GDS with ``make layout`` on 6 threads at
commit 564fed1, with the repair settings and the ECO round of commits 31290b8 and ba8c667. The RTL,
constraints, floorplan, grid, scan and clock-tree scripts are R8's. It is the run that the README,
the layout picture, the drop map and the chain report come from.

Cause
-----

R8 missed the clock at SS in func by 154.2 ps after the ECO round (TNS -167.4 ns, 3,038 failing
endpoints). Its paths, read from the routed design:

* The setup repair stopped at each stage once the worst endpoint stopped improving, while
  thousands of endpoints within reach still failed. It priced area at the router's default, about
  1.2% of area for 1% of the period, and left weak INVx2 and INVx3 repeaters on the long nets from
  the ingress head registers to the bank write data, with detours of 1.67 over the direct length.
* The ECO round on the routed design stopped after its first round (-154.2 ps), while the repair
  command, allowed its extra rounds and to route every gain, reached -99.4 ps on the same
  database.

Fix
---

* ``tools/repair_settings.tcl``, sourced before global placement, stores
  ``set_opt_config -area_per_period 10 -close_reachable 1`` in the design, so that every later
  repair prices 1% of the period at up to 10% of area and goes on to the endpoints within reach.
* The ECO round runs the repair command with ``-all_gains -more_rounds``.
* Placement is redone when the settings file changes.

Three attempts on the setup miss
--------------------------------

Each was judged on the router's own figures, SS, func, extracted parasitics after routing.

=====  ==============================================  ========  ========  ==================
try    change                                          tree      global    routed, after ECO
                                                                 route
=====  ==============================================  ========  ========  ==================
R8     (base)                                          -86.9     -155.1    -154.2 ps
1      RTL: egress requests formed for every outcome,  +3.7      (n/a)     -171.9 ps, 73.5%
       admission sums as trees (run R8c)                                   utilization; taken
                                                                           back
2      router at high effort with the settings above   -63.5     -133.5    -79.8 ps, hold
                                                                           -36.8 ps; not used
                                                                           (five times slower)
3      the settings above at normal effort and the     -92.9     -105.6    -70.1 ps, TNS
       ECO rounds (this run)                                               -43.8 ns, hold
                                                                           +5.1 ps
=====  ==============================================  ========  ========  ==================

Attempt 3 is the best. What limits it: the failing families are long wires across the central
channel with deep logic at both ends (see Layout), and the design fills 71% of the fixed outline,
so repeaters and larger drivers have little room where the wires meet the banks.

Layout
------

==========================================  ==================================================
synthesis                                   194,809 cells, 42,166 flops (ceiling 224,000); the
                                            same netlist as R8
utilization                                 64.3% at the floorplan, 74.1% routed (R8: 71.3%)
standard cells in the routed design         270,717 (taps and fillers aside; R8: 252,482)
hold buffers in the routed design           30,292 (R8: 18,274); see below
flow setup, SS, func                        +42.2 ps placed, -92.9 ps after the tree (TNS
                                            -6.1 ns), -105.6 ps at global route, -123.1 ps
                                            routed before the ECO round, -70.1 ps after it
                                            (TNS -43.8 ns, 1,945 failing endpoints, 2,268
                                            before its last rounds)
flow hold, FF                               +5.1 ps
global route                                14,024 grid edges over the derated capacity
                                            (M6 6,034, M4 4,079); 13.5% of the die above what
                                            detailed routing can fill, at most 133% near
                                            (254, 119) um
router violations                           0 (the detailed router took about 45 minutes to
                                            converge)
SLVT share                                  22.58% of cells, 16.70% of their area (at most
                                            28%; R8: 16.98%)
==========================================  ==================================================

Routed families (the router's timing with its extracted parasitics, SS, func, worst slack and
failing pins of each group):

====================================================  ===========  ==================
endpoints                                             worst (ps)   failing
====================================================  ===========  ==================
buffer manager registers (maps, link write, admit)    -70.2        1,149 of 5,296
egress request address registers                      -68.8        131 of 180
bank write data (from the ingress head registers)     -61.3        359 of 2,048
egress staging cells (from the bank outputs)          -60.6        76 of 9,216
bank write and chip enables                           -59.6        15 of 16
bank address                                          -58.0        47 of 48
egress head cells                                     -57.7        25 of 5,022
output ports                                          -57.2        18 of 1,410
link memory write pins                                -53.3        12 of 544
link memory read pins                                 -44.6        26 of 288
egress order check (``order_ok_q``)                   -41.6        6 of 18
read arbiter registers                                -29.2        2 of 66
ingress registers                                     -9.1         3 of 13,266
egress pointer registers                              +98.6        none of 2,700
====================================================  ===========  ==================

Clock measurement (``make measure``, extracted parasitics, one corner loaded, no derate):

==============================  ===============  ===============  ======================
figure                          SS               FF               limit (plan's own)
==============================  ===============  ===============  ======================
core_clk latest register        712.1 ps         439.0 ps         588 ps (SS missed)
core_clk mean register          650.0 ps         392.2 ps
spread over the four groups     86.4 ps          63.1 ps          59 ps (both missed)
test_clk latest register        723.8 ps         444.8 ps         1,250 ps
SRAM pins from register mean    +61.3 to +133.5  +38.0 to +83.3   banks +10 to +120,
                                                                  links within 40 (SS
                                                                  and FF missed)
==============================  ===============  ===============  ======================

Against R8 (654.0 ps latest, 71.5 ps spread at SS) the tree is later and wider, and the link
memories now sit 61 to 64 ps after the register mean at SS instead of within 40. On the path read
from R9 the buffer-group tree has eight buffers from its gate to the register (365 ps at SS of
its 715). R8's tree was not read the same way, so the cause of the difference is not
established; the placements differ from global placement on, where the repair settings are
first read.

Own tests on the routed netlist: scan report with 16 chains of 2,634 to 2,637 registers in groups
of 10,547, 10,539, 10,538 and 10,538, every rule met; SCAN SHIFT PASS (no SRAM selected at any of
84,909 macro clock edges, 127,350 tx gate edges checked, 9,144 of them with the enable unlike the
test enable); SCAN CAPTURE PASS (four patterns).

Hold buffers by step
--------------------

Hold buffers inserted by each repair step (the router's log lines) and left in the routed design:

=====================  ==========  ==========
step                   R8          R9
=====================  ==========  ==========
placement              621         611
after the clock tree   14,920      16,944
global route           4,445       16,567
ECO round              2           26
routed design          18,274      30,292
=====================  ==========  ==========

After the tree, hold repair found 5,055 endpoints short of the 5 ps hold margin. Its first four
passes worked on the rx input registers (worst -108.2 ps at ``rx_q_data``): the port budget gives
the inputs a minimum delay of 0 from the mean clock arrival, and the registers behind them are
clocked after that mean, with 5% derate on the clock path. Those passes inserted about
7,800 buffers. The rest went to scan-in pins between registers on different clock leaves.

At global route, after setup repair, hold repair found 3,626 endpoints short, the worst at bank
write data pins (-99.8 ps). The bank clocks run two buffers behind the leaf beside them (76 to
134 ps after the register mean at SS in the routed design), which the write paths take as setup margin and the bank inputs
pay for in hold; setup repair at the new price had made the short paths into the banks faster
too. The router reported that the rows were packed where 2,984 of these fixes wanted their cells,
so that making room cost setup and pass after pass was taken back; it ended with 14,796 buffers,
and 1,771 more in its later rounds.

By the cell that drives the first buffer of each chain, in the global-route database (30,275
buffers): combinational logic 10,904; input ports, directly or through their input buffers,
6,418 (rx, credit, pass-through and scan inputs); ingress registers 5,396; bank-pair registers
3,991; egress registers 1,463; pass-through registers 1,440; buffer manager registers 608; bridge
registers 55.

The growth against R8 is the price of the setup repair at ten percent of area a percent of the
period: it sped up paths that also set hold, above all into the bank inputs. It was not fixed in
this run. The causes it points at are the bank clock lag against the write data's hold, and the
rx input budget against the clock's spread over the registers.

Sign-off
--------

The whole run (``make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` at commit 564fed1,
started as soon as the layout's final database was written) reported these checks:

::

    PASS  lock         2 of 2 items passed
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    PASS  grid         7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  placement    4 of 4 items passed
    PASS  crossings    6 of 6 items passed
    PASS  bench        16 of 16 items passed
            note: the runs took 100 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 1033 of 130391 compare points rest on 20000 random cycles
    FAIL  drc          3 of 4 items passed
            fail pending/*: nothing fails under the pending row swc_core:drc: remove the row
            note: the deck ran on 154 of the die's 770 windows; --seed draws others
            note: 218591 markers lie in 15 rules that stock blocks break too, and are not judged
    FAIL  mutants      1 of 2 items passed
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
    PASS  lvs          7 of 7 items passed
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins,
            and no device was extracted

The drc check passed every rule it judges in the windows it drew, and failed only on the pending
row left from R8's markers, which is now removed. The bench checks written later for the six
survivors of the mutant draw, and the run that passes both mutant bars with them, are in
``R9_signoff_parts.rst``.

The run was stopped after 3 hours 32 minutes so that this record could be written. The timer
checks (sdc, constrained, exceptions, slack, clocks, electrical, corners, parasitics) and routing,
macros, power, ir, goals, levels, faults and record had not reported. The run extracted its parasitics in 20 minutes and then ran its timer
sessions, one mode at one corner each, mostly one at a time: each held about 16 GB and took
about an hour (shift at FF: 58 minutes), so that the eight sessions alone need five to eight
hours on this machine. The constraint audit searches from each of the 2,825 port bits on its own,
which R7's record timed at 1 to 5 s a bit; how much of each session it takes was not measured. The first session's reports
(shift at FF) show setup met, hold met by 13.2 ps, and one pin over its slew limit: the test
enable of the egress 0 head gate 1 (``g_egress[0].u_egress.g_head[1].u_head_gate.u_icg/SE``,
325 ps against 320 ps). The electrical check had not judged it.

Separate runs of power and IR drop on the same database (``--only lock,power,ir``, one for each
workload):

::

    shift workload (make signoff-shift-power):
    PASS  power        4 of 4 items passed (43.38 mW on the run test=shift, mode shift, corner TT)
    PASS  ir           2 of 2 items passed
          drop/VDD 0.42543 % (at most 2.4), 2.98 mV at g_pair[3].u_bank_pair.u_link.u_ram
          drop/VSS 0.474 % (at most 2.4), 3.32 mV at clkbuf_leaf_0__067601_

    functional workload (signoff run signoff/swc_core.toml --only lock,power,ir):
    PASS  power        3 of 3 items passed (159 mW on the run +test=workload +activity_only,
                       mode func, corner TT)
    PASS  ir           2 of 2 items passed
          drop/VDD 2.2539 % (at most 2.4), 15.8 mV at g_pair[3].u_bank_pair.u_link.u_ram
          drop/VSS 2.0116 % (at most 2.4), 14.1 mV at g_pair[2].u_bank_pair.u_link.u_ram

The functional power rose from R7's 122.8 mW (revision B) to 159.0 mW, and the drop from 2.18% to
2.25% on VDD, still under 2.4%. The worst points are again the link memories in the central
channel. The drop map is ``doc/ir_map.png`` (``scripts/ir_map.py`` on this run's ``ir``
folder).

The router's timer, one session for each mode and corner, with the mode's SDC, sign-off's
extracted parasitics and propagated clocks (the inferred gating check on the clock mux left out):

=========  ==========================  ==========  ==========  ============  ============
mode       setup SS                    setup TT    setup FF    hold SS / TT  hold FF
=========  ==========================  ==========  ==========  ============  ============
func       -79.8 ps (TNS -20.2 ns,     +68.8 ps    +109.7 ps   +16.5 /       +2.1 ps
           1,095 endpoints)                                    +10.0 ps
shift      +1.236 ns                   +1.369 ns   +1.413 ns   +16.0 /       +2.8 ps
                                                               +12.0 ps
capture    +5.203 ns                   +5.381 ns   +5.475 ns   +16.5 /       +2.1 ps
                                                               +10.0 ps
=========  ==========================  ==========  ==========  ============  ============

The worst func path at SS starts at the port ``p3_cr_class[1]`` and ends at
``g_egress[3].u_egress.req_addr_q[2][9]``; the worst between registers misses by 53.7 ps
(``u_buffer_mgr.u_link_write.older_q[0]``) and the worst output by 38.6 ps (``pt_w_out[168]``).

OpenROAD's timer (``make mode-timing``, same SDC and parasitics) read func at SS as met by 16.4 ps
(hold +24.2 ps, worst setup end a tx clock-gate enable), but reported no path from
``p3_cr_class[1]`` to that register, so its figure may leave the port paths out. Why the two
timers differ by 70 ps between registers was not found.

Before and after by class
-------------------------

==========================  ==============================  ==============================
class                       R8                              R9
==========================  ==============================  ==============================
function (bench)            16 of 16                        16 of 16; gatesim and coverage
                                                            pass; mutants 24 of 30 (miss)
setup, func SS (router)     -154.2 ps, TNS -167.4 ns        -70.1 ps, TNS -43.8 ns (own
                                                            sessions with sign-off's
                                                            parasitics: -79.8 ps)
hold, FF (router)           +5.0 ps                         +5.1 ps
hold buffers, routed        18,274                          30,292
standard cells, routed      252,482                         270,717
utilization, routed         71.3%                           74.1%
SLVT share                  16.98%                          22.58%
clock, latest / spread SS   654.0 / 71.5 ps                 712.1 / 86.4 ps
DRC                         M4.W.5 markers in one window    clean in 154 windows
IR, func VDD / VSS          not run                         2.25% / 2.01% (159.0 mW)
IR, shift VDD / VSS         not run                         0.43% / 0.47% (43.4 mW)
==========================  ==============================  ==============================

What went unchecked
-------------------

* No whole sign-off run reached its verdict on R9 (see Sign-off).
* The hand-off views were written except the effective SDCs, which come from the timer sessions;
  the read-back was not run.
* The hold-buffer growth and the clock's lateness against R8 are analysed above but not fixed.
* The mutant survivors had no new tests in this run (see ``R9_signoff_parts.rst``).
