R9 sign-off in parts: the timer sessions, the layout checks and the goals
=========================================================================

This record covers the sign-off runs made on run R9's routed database after its record
(``R9_repair_settings.rst``) was written. The database is the one that ``make layout`` built at
commit 564fed1. The runs read the committed files of commit 4ba1067 and later ones, which change
no input of the layout other than a comment in the SRAM clock script.

Cause
-----

The whole run of R9 was stopped after 3 hours 32 minutes with its timer checks, routing, macros,
goals, levels, faults and record unreported. A second whole run was started at the beginning of
this work and stopped after 13 minutes, once it was clear how the timer sessions are scheduled.

Sign-off runs one timer session for each mode at each corner, nine in all. It starts a large
tool run only while its memory estimate for the run, and for itself, fits 80% of the machine's
memory. For R9's 403 MB database that estimate leaves room for one OpenROAD session at a time on
this 48 GB machine, whatever ``-j`` allows, and each session takes 47 to 65 minutes (12 to 16 GB
resident, one thread). The nine sessions alone therefore take about eight hours, and a
whole run, with the bench, mutants, drc and lvs waiting for the same memory, more than ten. A
working session here ends after eight hours, and every run ends with it, so no whole run can reach
its verdict on this design on this machine. The database holds 270,717 standard cells and 206,592
fillers and decaps, five times the size the plan started from.

Fix
---

The checks were split into runs of their own, each with its own output folder, so that every check
that can finish does, and so that each timer session's reports can be read as soon as it ends:

* ``--only lock,parasitics,corners,sdc,constrained,exceptions,slack,clocks,electrical``, alone
  on the machine at first, to measure a session without other runs beside it;
* ``--only lock,routing,macros,levels,faults,goals``;
* ``--only lock,design,bench,placement,goals``, since goals takes its figures from the bench and
  placement checks of the same run.

Power and IR drop of both workloads, and every other check, had already reported in R9's own
runs.

``make mode-timing`` was changed to run the router's timer instead of OpenROAD. OpenROAD, with
the same DEF, SDC and parasitics, reported the port paths into some registers as unconstrained
(the path from ``p3_cr_class[1]`` to ``g_egress[3].u_egress.req_addr_q[2][9]`` ended at "a rising
edge-triggered flip-flop" with no clock, although the register's clock pin carries core_clk), and
read +28.1 ps at SS in func, where sign-off's own session reads -71.6 ps. The cause was not found.
The router's timer reads -74.1 ps there, in 25 seconds a session. The SDC is now read before the
parasitics, as sign-off does, and the analysis is on-chip variation.

Results
-------

Checks that reported (``build/signoff/layout_checks``):

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  macros       11 of 11 items passed, 1874 s
    PASS  routing      6 of 6 items passed, 4186 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   faults       no [[fault]] is listed for this run

The goals check reported errors in that run, because its figures (the bench rates, die and macro
area) come from checks that the run left out.

Timer sessions of sign-off (``build/signoff/timing``, one thread each, one at a time):

=================  =========  ================================  ===========  ===================
session            time       setup                             hold         slew over 320 ps
=================  =========  ================================  ===========  ===================
func, SS           52 min     -71.6 ps, TNS -18.38 ns, 1,049    +19.3 ps     12 pins, at most
                              of 88,457 endpoints                            462 ps
shift, SS          65 min     +1.2365 ns                        +22.4 ps     the same 12 pins
capture, FF        47 min     +5.4805 ns                        +2.8 ps      1 pin, 325 ps
func, TT           49 min     +68.8 ps                          +11.7 ps     4 pins, at most
                                                                             353 ps
shift, FF          52 min     +1.4131 ns                        +2.8 ps      1 pin, 325 ps
capture, TT        56 min     +5.3862 ns                        +11.7 ps     4 pins, at most
                                                                             353 ps
=================  =========  ================================  ===========  ===================

The worst func path at SS, from sign-off's report::

    Startpoint: p3_cr_class[1] (input port clocked by core_clk)
    Endpoint: g_egress[3].u_egress.req_addr_q[2][9]$_DFF_P_
                                  0.5000    1.1985 v input external delay
                                            1.8022   data arrival time
                                            1.7306   data required time
                                           -0.0716   slack (VIOLATED)

The input delay counts from the reference register's clock arrival (698.5 ps, late derate), and
the capture register is clocked 93 ps earlier (605 ps with the early derate), so that the 676 ps
left after the 500 ps budget shrinks to about 530 ps for 25 cells of logic through the egress pick.
The worst path between registers misses by 49.2 ps, from ``u_buffer_mgr.hold_row_q[10]`` to
``u_buffer_mgr.u_link_write.older_q[3]``.

The slew misses are on the test enables of the egress head and stage clock gates and the select
input of the clock mux, each driven by a chain of INVx1 and INVx2 repeaters that setup repair put
there. The test enables are test_mode and the unit's group enable, so they are constant in func
and capture and pulse in shift for one test-clock period in four. The mux select is constant. Sign-off's timer reads them at up to 462 ps (for
example 462 ps at ``load_slew195092/A``); the router's timer, on the same parasitics and SDC,
reads 179 ps there, 110 to 258 ps on the others, so neither the flow's repair nor the ECO round
saw them. OpenSTA alone, with the flow's SDC instead of func's, also reads 462 ps, so the SDC is
not the cause.

The router's timer (``make mode-timing``) at every mode and corner:

=========  ==========================  ==========  ==========  ========================
mode       setup SS                    setup TT    setup FF    hold SS / TT / FF
=========  ==========================  ==========  ==========  ========================
func       -74.1 ps (TNS -19.53 ns,    +68.8 ps    +109.7 ps   +14.3 / +11.2 / +2.8 ps
           1,081 endpoints)
shift      +1.2364 ns                  +1.3691 ns  +1.4131 ns  +5.2 / +6.0 / +2.8 ps
capture    +5.2091 ns                  +5.3899 ns  +5.4860 ns  +13.6 / +10.6 / +2.1 ps
=========  ==========================  ==========  ==========  ========================

Bench, coverage, gatesim and mutants with the new bench checks
---------------------------------------------------------------

R9's whole run left six mutants of the draw over all modules alive (24 of 30 caught, 26 needed).
New bench checks at the ports were written for them from the specification: the shift run now
checks that every output moves only on its own group's test-clock edges, the ordering run puts
posted fences on every egress, the routing run sends TLPs to both sides of every window edge, and
the npblock, smalltlp and threshold runs gained queue, back-to-back and read-back checks. Each
comes with an RTL patch in ``tests/cases/bench_faults`` that brings a fault back and must fail
its run (``make bench-faults``, now in CI). Writing them showed that the ordering run reset its
error count when it went on to its review cases, so that an ordering error was printed and the
run still passed; that is fixed.

``--only lock,design,bench,coverage,gatesim,mutants`` at commit ceeb338 (64 minutes, beside the
timer run and a CI rehearsal)::

    PASS  design       14 of 14 items passed, 147 s
    PASS  gatesim      24 of 24 items passed, 2580 s
    PASS  bench        16 of 16 items passed, 3175 s
            note: the runs took 46 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     3 of 3 items passed, 3680 s
    FAIL  mutants      2 of 3 items passed, 3818 s
            fail pending/*: nothing fails under the pending row swc_core:mutants: remove the row

=================  ============  ============
draw               R9 first run  this run
=================  ============  ============
all modules        24 of 30      29 of 30 (at least 26)
control logic      16 of 20      17 of 20 (at least 14)
=================  ============  ============

The row has been removed. The survivor of the draw over all modules, bit 3 of an egress
head-info word stuck at 0 (``rtl/swc_egress.sv``, ``picked_info``), cannot be seen at the ports:
that bit only releases the credits of TLPs of more than one cell, and a replaced TLP, the only
one that reads it there, is always a one-cell completion. The control survivors are a
link-write successor term (``rtl/swc_bm_link_write.sv``), the configuration bridge's reset flag
(``rtl/swc_bridge_cfg.sv``) and a placement term (``rtl/swc_bm_place.sv``); no test was written
for them.

Goals (``--only lock,design,bench,placement,goals``)::

    PASS  placement    4 of 4 items passed, 162 s
    PASS  bench        16 of 16 items passed, 2233 s
    PASS  goals        5 of 5 items passed, 0 s

Hand-off views
--------------

The views were written from R9's database (``make views-gds views-physical views-models
views-spef scan-handoff`` with ``-o`` on the final DEF, since make would otherwise redo the
layout for the comment change in the SRAM clock script) and read back with ``make
views-check``::

    PASS  gds / lef              top cell, box, 484,455 instances, 2,825 pins on M5 and M6,
                                 supplies on M9, obstructions M1 to M8
    PASS  netlist, spef SS/TT/FF 270,729 instances, 42,166 registers, 158 drivers without
                                 loads left out of the SPEF
    PASS  model_*                six Liberty models, 2,825 ports, FF faster than SS
    PASS  scan hand-off          16 chains, 42,162 registers traced, 0 mismatches
    PASS  sdc_func               core_clk, setup and hold ps at SS 16.4 / 24.2
    PASS  sdc_capture            test_clk, setup and hold ps at SS 5292.6 / 33.2
    PASS  effective_func_SS, effective_capture_FF   one clock, as the mode SDC
    FAIL  effective_*            the others missing (sessions not finished) or not read
    FAIL  sdc_shift              the read-back was stopped to free memory
    VIEWS READ-BACK FAIL (9)

The func SDC read-back is an OpenSTA session of our own and reads +16.4 ps where sign-off reads
-71.6 ps; like the OpenROAD session above, it shows that the SDC reads and nothing about slack.

What went unchecked
-------------------

* The timer checks (sdc, constrained, exceptions, slack, clocks, electrical, corners,
  parasitics) did not report: their run needs all nine sessions.
* The record check has no ``runs/signoff.csv`` to compare with, since only a finished whole run
  writes it.
