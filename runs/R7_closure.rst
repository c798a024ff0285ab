R7: the frozen RTL with the closure fixes, routed and signed off in parts
=========================================================================

Run R7 took the frozen RTL (revision B of the buffer) from synthesis to GDS with ``make finish``
on 12 threads at commit 2240a9b, with every flow change of R6 and R6 IR: clock trunks from the
west pins, the scan chains stitched again by clock leaf after the tree, the denser power grid and
the SRAM power counted once. The sign-off configuration was that of commit 45d826c, which changes
only the list of open items. The RTL change that held the unit clock-gate enables low in the test
modes was taken back before this run (see Cause and fix), so R7's netlist is R5's.

Cause and fix
-------------

* Hold buffers: see ``R6_hold_and_trunks.rst``. The re-stitch of R6 moved a buffer that also fed
  functional logic, which sign-off's equivalence check caught on the first R7 layout (seven
  registers of bank 5's free count). Only the scan_out port buffer moves now, and the placed
  netlist re-stitched this way is proved equal to the stitched one with scan_en at 0.
* IR drop: see ``R6_ir.rst``.
* Shift setup: R5 timed the tx_ready inputs into the tx clock-gate enables against every
  test-clock edge. We first held the enable low in test mode, so that case analysis would remove
  those paths. On that layout the sign-off timer passed no clock edge through a gate whose enable
  is held at 0, and 21,018 cell registers had no clock in capture mode. The RTL went back to R5's,
  the shift SDC keeps its false path, and the shift test now toggles every tx_ready input and
  asserts that each tx gate pulses on exactly the edges on which its test enable is high.
* Constraint audit: the shift SDC walked the netlist from every port on each reading; it now reads
  the pin groups from ``constraints/swc_core_shift_pins.tcl``. The audit itself searches from each
  of the 2,825 port bits in turn, about 1 s a bit in the sign-off timer on an idle machine and up
  to 5 s under load, against a one-hour limit per timer session, so the configuration sets
  ``patience = 3``.

Layout
------

==========================================  ==================================================
synthesis                                   112,357 cells, 111,702 without buffers and ties,
                                            32,619 flops (the cell ceiling is 224,000)
utilization                                 47.9% at the floorplan, 53.3% routed
hold buffers inserted                       12,067 after the tree, 6,925 at global route,
                                            658 in the ECO round; 17,998 in the routed design
                                            (R5: 40,059)
standard cells in the routed design         155,425 (taps 7,134 and fillers aside; R5: 176,205)
flow timing after the ECO round             setup +0.7 ps (SS), hold +8.4 ps (FF)
router violations                           0
SLVT share                                  17.1% of cells, 11.3% of their area (at most 28%)
==========================================  ==================================================

Clock measurement (``make measure``, extracted parasitics, one corner loaded, no derate). The
latency and spread limits are the plan's own (``doc/plan.rst``, Clock limits), and the slow corner
misses both. R6, on the old grid with the same trunks, measured 579 ps and 55.5 ps at SS; the
denser M5 and M7 straps leave the clock nets fewer tracks.

==============================  ===============  ===============  ======================
figure                          SS               FF               limit
==============================  ===============  ===============  ======================
core_clk latest register        619.9 ps         373.0 ps         588 ps (SS missed)
spread over the four groups     75.3 ps          48.5 ps          59 ps (SS missed)
test_clk latest register        625.6 ps         374.6 ps         1,250 ps
SRAM pins from register mean    +10.2 to +88.2   -1.5 to +48.4    banks +10 to +120,
                                                                  links within 40
==============================  ===============  ===============  ======================

Own tests on the routed netlist
-------------------------------

* Scan report: 16 chains of 2,025 to 2,059 registers in groups of 8,139, 8,236, 8,101 and 8,139,
  every rule met (``doc/scan_chains.rpt``).
* Shift test: SCAN SHIFT PASS. No bank or link memory was selected at any of 66,413 macro clock
  edges, and 99,606 tx gate edges were checked, 7,076 of them with the enable unlike the test
  enable.
* Capture test: SCAN CAPTURE PASS. In each group every register with a new D changed on the one
  capture pulse (4,082, 6,440, 5,386 and 4,489), and 11,034 registers behind SRAM outputs captured
  an unknown value.

Sign-off
--------

The whole run (``make signoff``, ``-j 4``, ``patience = 3``) reported twelve checks and was then
stopped by the machine running out of memory, when a second sign-off run had been started beside
it. Its lines:

::

    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed (111,702 of the 224,000 cells planned)
    PASS  structure    6 of 6 items passed
    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  equiv        6 of 6 items passed (compared with scan_en = 0)
    PASS  lvs          7 of 7 items passed (no device extraction on ASAP7)
    OPEN  coverage     1 of 2 items passed (needs every bench run to pass)
    OPEN  bench        12 of 16 items passed (workload, bankstress, sizes, smalltlp)
    PASS  crossings    6 of 6 items passed
    OPEN  mutants      0 of 1 items passed (needs every bench run to pass)
    PASS  macros       11 of 11 items passed

A run of ``--only power,ir`` on the same database, alone on the machine, gave:

::

    PASS  power        3 of 3 items passed (122.8 mW on the workload, mode func, corner TT)
    PASS  ir           2 of 2 items passed
          drop/VDD 2.1817 % (at most 2.4), 15.3 mV at g_pair[3].u_bank_pair.u_link.u_ram
          drop/VSS 1.8606 % (at most 2.4), 13 mV at g_pair[0].u_bank_pair.u_link.u_ram

The drop map is ``doc/ir_map.png`` (``scripts/ir_map.py`` on this run's ``ir`` folder). The link
memories in the central channel remain the worst points, at 12.7 to 15.3 mV on VDD; no bank pin
drops more than 4.9 mV.

A run of the timing checks (``--only sdc,constrained,exceptions,slack,clocks,electrical,corners,
parasitics``) passed ``corners``. Its constraint audit searched 12 to 20 port bits a minute in
func mode, against 2,825 bits in each of the three modes, and sdc, constrained, exceptions, slack,
clocks, electrical and parasitics had not reported when this record was written. Its timer
reports give these worst slacks (ns), and no path fails in any mode or corner:

=========  =======  =======  =======  =======  =======  =======
mode       setup    setup    setup    hold     hold     hold
           SS       TT       FF       SS       TT       FF
=========  =======  =======  =======  =======  =======  =======
func       +0.0127  +0.1890  +0.2413  +0.0238  +0.0137  +0.0081
shift      +1.2967  +1.5558  +1.6811  +0.0238  +0.0137  +0.0067
capture    +5.3104  +5.4944  +5.5935  +0.0238  +0.0137  +0.0081
=========  =======  =======  =======  =======  =======  =======

Worst paths: func setup at SS from ``u_buffer_mgr.u_link_write.age_q[25]`` to
``g_ingress[5].u_ingress.ready_q`` (the same path limits shift setup, at +1.297 ns); func and
capture hold at FF between ``posted_announced_q`` registers of egress 3; shift hold at FF from
``g_egress[4].u_egress.tx_data_n[97]`` to the pin ``p4_tx_data[97]``; capture setup at SS from the
pin ``p4_rx_eop`` to ``g_ingress[4].u_ingress.ready_q``.

Before and after by class:

==========================  ==============================  ==============================
class                       R5                              R7
==========================  ==============================  ==============================
function (bench)            12 of 16, open                  12 of 16, open (same RTL)
size                        111,700 over 104,000 (fail)     111,702 of 224,000 (pass)
func setup / hold, SS       +34.2 / +19.5 ps                +12.7 / +23.8 ps
shift setup, SS             -2.09 ns (fail)                 +1.297 ns
IR, func VDD / VSS          6.03% / 5.07% (fail)            2.18% / 1.86% (pass)
hold buffers, routed        40,059                          17,998
standard cells, routed      176,205                         155,425
constraint audit            not reported after 2 h          not reported (see above)
==========================  ==============================  ==============================


What went unchecked
-------------------

* No sign-off run reached its verdict: drc, routing, gatesim, rtl, goals and record were not run on
  R7, and sdc, constrained, exceptions, slack, clocks, electrical and parasitics had not reported.
  The router reported no violations.
* Shift-mode power and IR drop were not run on R7.
* The hand-off views were not written from R7.
* The clock insertion and spread at SS miss the plan's own limits (see Layout).
* The lock check was not applicable in this worktree (no locked copy beside it); CI compares it.

