R6: hold buffers and clock trunks on the frozen netlist
=======================================================

Run R5's routed design held 176,205 standard cells (taps and fillers aside) against 111,284
synthesized ones. We counted the cells of each R5 database by the name that each repair step
gives its cells, and found that hold buffers made up most of the growth. R5's record counted only
the hold buffers of the global-route repair and the ECO round; the repair after the tree had
already inserted 28,622 and stopped at its buffer cap with failing endpoints left.

Run R6 took R5's placed database (``3_place.odb``, the same netlist and placement) through the
tree, global route, detailed route, the ECO round and fill again with the flow of commit bfd2910
(clock trunks and scan order by clock leaf), on 4 threads. The two changes below are the only
differences from R5's flow.

Cause
-----

The repair after the tree found 19,153 endpoints with hold misses, and 13,279 of the hold-buffer
chains it built ended on a scan flop's SI pin. With the buffers taken out again and the flow's
clock wire model, the SI misses lay between -10 and 0 ps, and their two registers' clocks arrived
within 5 ps of each other: the miss came from the 5% early and late derates on the part of the
clock path that the two registers do not share. The chains were stitched by location before the
tree existed, so a hop often joined registers whose clock paths part at the root, some 200 ps
from the leaves, and the common-path credit covered only the path up to the root. The scan
flop's clock-to-QN at FF (about 26 ps) does not cover 10 ps of uncertainty, the SI hold time and
10 ps of derate on the unshared path.

The tree step also showed the clock pins' bare wires: both pins are mid-west, some 170 um from the
clock mux at the core centre, and R5 reached the root 490 ps after core_clk at SS.

Fix
---

* ``flow/scan_reorder.tcl`` runs after the tree and before its repair. Each group is stitched
  again leaf by leaf: leaves are ordered along the band of each chain, east through its lower half
  and back west through its upper half, and the registers of one leaf are consecutive. Chain
  membership by group, chain lengths and the scan pins stay as stitched. Only 2,412 of 32,599
  hops now join two leaves, and the shift path wire grew to 138,154 um.
* ``flow/clock_tree.tcl`` gives core_clk and test_clk each a trunk of five BUFx12 stages at most
  40 um apart from the pin to the mux, marked do-not-touch (the repair had removed four of the
  test_clk stages, since test_clk is no clock in the flow's constraints; that mark came after
  this run).

Results
-------

==================================  ======================  ======================
figure                              R5                      R6
==================================  ======================  ======================
hold endpoints failing after tree   19,153                  2,062
hold buffers after the tree         28,622 (cap reached)    10,807 (11,058 inserted)
hold buffers at global route        +7,697                  +2,184 (2,836 inserted)
hold buffers in the ECO round       +3,740                  +594
hold buffers in the routed design   40,059                  13,585
standard cells, routed              176,205                 149,223
utilization, routed                 55.6%                   52%
setup after the ECO (flow, SS)      +22.8 ps                +34.6 ps
hold after the ECO (flow, FF)       +5.9 ps                 +8.5 ps
core_clk pin to mux (FF, flow)      about 300 ps            121 ps
router violations                   0                       0
==================================  ======================  ======================

Growth by step in R6, from the synthesized 111,284 cells: the placer's timing-driven repair of
slew and fanout (14,729 cells named rebuffer, +4.8% of area), port buffers (2,309), slew repair
after placement (563), the clock tree (3,188), the scan_en tree (2,341) and hold buffers (13,585).
Logic rebuilt by the repairs added 1,224 cells more. The remaining hold
buffers serve the 2,412 hops between leaves, the first register of each chain (fed from a
scan_in pin budgeted at the mean clock arrival) and functional paths into registers clocked late
at the die edges.

What went unchecked
-------------------

R6 is a flow trial on the frozen netlist and was not signed off. Its figures are the flow's own
timing. The test_clk trunk of this run lost four of its stages to repair, as noted above.
The re-stitch of this run moved the input of the first buffer on the path to each scan_out port,
and where that buffer also drove functional loads it changed the function: sign-off's equivalence
check of the next layout (R7) failed on seven registers for this reason. Only the port buffer
moves since commit ``Move only the scan_out port buffer``; the hold figures above do not depend on
it.
