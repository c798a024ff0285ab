R4: first clock tree, routing and sign-off pass
===============================================

The netlist of run R3's RTL (commit 47ff93f) went through the new clock tree, routing and ECO
stages three times, and the last layout (commits da1cc36 and 0082be7) into a first sign-off run.
The run was stopped after about 50 minutes, once the RTL had changed (run R5), so it covers only
the checks listed below.

Clock tree and routing
----------------------

The first tree hung each SRAM clock pin directly on the nearest leaf of the buffer-group tree.
A link memory's two clock pins put 57 fF on a BUFx4 leaf, whose slew reached 190 ps at global
route, and global routing then inserted 21,453 hold buffers. Each SRAM now gets a buffer of its
own, which brought the hold buffers at global route down to 3,880.

All the worst paths then ended at the banks: write placement and pending cells into the bank
address, enable and data pins, and the next-cell chase from the link memories, while bank read
data had about 180 ps to spare. Clocking the banks one and then two buffer stages late moved
setup as follows (SS, func, 5% OCV, 35 ps uncertainty, the flow's own timing):

=====================================  ===============  ===============  ===============
stage                                  banks on leaf    one stage late   two stages late
=====================================  ===============  ===============  ===============
after the tree and repair              WNS -49.8 ps     WNS -9.9 ps      WNS 0
global route, after repair             -64 ps, -7.2 ns  -61 ps, -9.8 ns  -1.7 ps, -5.6 ps
detailed route                         -42 ps, -5.3 ns  -38 ps, -2.7 ns  -15.6 ps, -32 ps
after the ECO round                    (not run)        (not run)        0, hold 0
=====================================  ===============  ===============  ===============

The ECO round on the routed design (extracted parasitics) closed the last four setup endpoints
and five hold endpoints, and inserted 3,641 hold buffers for the 5 ps hold margin. Detailed
routing ended with no router violations; global routing had 1,669 grid edges over the derated
capacity, none over the raw capacity.

Sign-off
--------

=============  =======  =====================================================================
check          verdict  notes
=============  =======  =====================================================================
lock           PASS
size           OPEN     118,580 cells without buffers and ties, against 104,000
design         PASS
structure      PASS
grid           PASS
placement      PASS
lvs            PASS     macros as their LEF pins; no device extraction on ASAP7
crossings      PASS
equiv          PASS     scan_en = 0, scan outputs not compared
rtl            PASS     1,428 of 104,024 compare points rest on random cycles
bench          FAIL     routing: a TLP right behind a window write took the old window
                        (TB-1, fixed in run R5); four rate runs as listed
power, ir      ERROR    the workload run fails on the final netlist (rate goal), so no
                        activity was taken
=============  =======  =====================================================================

The func-mode timing reports had been written when the run was stopped: worst setup slack
+13.2 ps at SS and worst hold slack +4.2 ps at FF, both met. Shift and capture timing, clocks,
electrical, drc, routing, gatesim, coverage and mutants had not reported. The power check needs
the workload run to pass on the netlist; the workload run now has a variant that reports its rate
without failing on it, which the power settings use.
