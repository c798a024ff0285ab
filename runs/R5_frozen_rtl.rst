R5: the frozen RTL to GDS and sign-off
======================================

The frozen RTL (commit 0fa25cb) went from synthesis to GDS with ``make layout`` on a clean
worktree of commit 6b9d238, and into a whole sign-off run (``make signoff``) at commit a9dbe0f,
whose RTL, constraints of the func and capture modes and layout scripts are those of 6b9d238.
Two later runs on the same layout repeated the checks that an SDC or testbench change touched, as
the last section says.

Layout
------

==========================================  ==================================================
synthesis                                   112,357 cells, 111,700 without buffers and ties,
                                            32,619 flops
outline                                     die 342.576 x 214.110 um, core 339.120 x 211.950 um
utilization                                 47.9% at the floorplan, 55.6% routed
shift groups, chains                        8,139 / 8,236 / 8,101 / 8,139 registers (1.67%),
                                            16 chains of 2,025 to 2,059
clock tree, after its repair                WNS 0, hold 0 (flow timing, SS and FF)
global route, after its repair              WNS 0, TNS 0; 1,589 grid edges over the derated
                                            capacity, none over the raw capacity
detailed route                              setup +22.9 ps, hold -6.2 ps (extracted)
after the ECO round                         setup +22.9 ps, hold +5.9 ps; router violations 0
hold buffers                                28,622 after the tree (the repair's cap),
                                            7,697 at global route, 3,740 in the ECO
                                            round; 40,059 in all (counted in R6)
standard cells in the routed design         176,193 (taps 7,134, fillers 211,832 aside)
SLVT share                                  15.4% of cells, 10.6% of their area (at most 28%)
==========================================  ==================================================

Clock measurement (``make measure``, SPEF of the routed design, one corner loaded, no derate):

==============================  ===============  ===============  ======================
figure                          SS               FF               limit
==============================  ===============  ===============  ======================
core_clk latest register        542.0 ps         321.9 ps         588 ps
spread over the four groups     50.1 ps          24.2 ps          59 ps
SRAM pins from register mean    +19.2 to +76.1   +8.1 to +43.9    banks +10 to +120,
                                                                  links within 40
test_clk latest register        625.1 ps         (see below)      1,250 ps
==============================  ===============  ===============  ======================

The fast-corner run of test_clk used the earlier limit of 588 ps and is not in the table.

The scan chain report (``doc/scan_chains.rpt``) was written from the routed database, and the
shift test passed on the routed netlist: every chain loaded and unloaded with random data at
test_clk 2.5 ns, every bit out in order with its polarity, no register changing on another
group's edge, and scan_en moving only with test_clk stopped.

Sign-off
--------

=============  ==========  =================================================================
check          verdict     notes
=============  ==========  =================================================================
lock           N/A         run from a worktree outside the project's home folder; the CI run
                           of the same commit passes it
size           OPEN        111,700 cells without buffers and ties, against 104,000
design         PASS
structure      PASS
grid           PASS
placement      PASS
macros         PASS
equiv          PASS        scan_en = 0, scan outputs not compared
rtl            PASS
crossings      PASS        shift mode not searched (it only shifts)
lvs            PASS        macros as their LEF pins; no device extraction on ASAP7
drc            PASS
bench          OPEN        12 of 16 items; workload, bankstress, sizes, smalltlp miss their
                           rate and gap bounds
gatesim        FAIL (*)    16 of 24 items; the same four runs on both netlists, every start
coverage       ERROR (*)   runs only once every bench run passes
mutants        ERROR (*)   draws mutants only once every bench run passes
power, ir      ERROR       the workload failed on the final netlist (see the last section)
slack          FAIL        60 of 63 items; shift setup -2.09 ns at SS (see below)
electrical     PASS
parasitics     PASS
corners        PASS
others         (none)      the constraint audit (sdc, constrained, exceptions) of func and
                           shift was still running after 90 minutes when this record was
                           written; routing, clocks, goals and record had not reported either
=============  ==========  =================================================================

(*) listed in ``signoff/pending`` after the run, so a run now prints them as open.

Worst slack by mode and corner (ns):

=========  ===========  ===========  ===========  ===========
mode       setup SS     setup FF     hold SS      hold FF
=========  ===========  ===========  ===========  ===========
func       +0.0342      +0.2754      +0.0195      +0.0060
capture    +5.3467      +5.5956      +0.0195      +0.0060
shift      -2.0923      -1.8669      +0.0195      +0.0060
=========  ===========  ===========  ===========  ===========

func at TT: setup +0.2258, hold +0.0121.

What failed, by class:

- Function: the four bench runs that miss their rate or gap bounds (workload 91.1% port rate and
  29 idle cycles inside TLPs, bankstress, sizes, smalltlp), the same runs at gate level, and the
  goal on the port rate. Coverage and mutants cannot run until every bench run passes; the
  project's own coverage build gives 98.8% of lines and 98.3% of branches.
- Logic: the cell count, 111,700 against 104,000.
- Timing: shift-mode setup from the ``tx_ready`` inputs to the enables of the six egress tx
  clock gates, which run on the ungated test clock, -2.09 ns at SS. With test_mode at 1 the
  gate's enable cannot change its clock; the shift SDC now declares those paths false.
- Power and IR: the power check stopped because the workload's replay on the netlist still
  judged the gap bound (fixed in the testbench since).

Re-runs on the same layout
--------------------------

Two runs with ``--only lock,power,ir`` followed, one for each workload, after the testbench fix
and with the bump points written again from this layout's straps (the first attempt's points lay
on the old outline's straps):

==================  ===============  ========================================================
workload            power            static IR drop (limit 2.4%)
==================  ===============  ========================================================
func (window 884    152.2 mW, of     FAIL: 6.03% (42.2 mV) on VDD and 5.07% (35.5 mV) on VSS,
to 3,236 ns)        it 76.6 mW in    worst at the link memories of pairs 3 and 1 in the
                    the SRAMs        central channel
shift (random data  31.8 mW          PASS: 0.95% (6.7 mV)
in every chain)
==================  ===============  ========================================================

The link memories' macro grid joins their M4 rails to the core's M5 straps only, with no straps
of its own, and the worst drop sits on them. The SRAM power counts each SRAM as if accessed every
cycle, on top of what its Liberty view gives, so the functional figure is high. Neither cause has
been separated from the other yet.

A third run with ``--only lock,slack`` and the shift SDC that declares the tx clock-gate enable
paths false was started on the same layout; it had not reported when this record was written,
so shift-mode setup stays open.
