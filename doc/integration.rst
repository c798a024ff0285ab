===============================
swc_core chip integration notes
===============================

swc_core is one flat hard block: the switching fabric of the drive-shelf switch, with a 256-bit
pass-through between the upstream PCS (west) and the non-transparent bridge (east). These notes
list what the chip needs to know to place it, clock it, reset it and test it. The pins and their
behaviour are specified in the interface document.

Clocks
======

* ``core_clk`` runs at 850 MHz (1.176 ns). Every functional port, the pass-through included, is
  timed to it. No port uses a divided clock.
* ``test_clk`` runs at 400 MHz in shift and 100 MHz in capture. It is asynchronous to core_clk and
  is used only while test_mode is high.
* The block selects between the two with a plain mux, so test_mode may change only while both
  clocks are stopped.
* Inside the block the selected clock passes four group clock gates. Insertion delay and skew at
  the pins are given in the clock-tree report of the routed database.

Reset
=====

``core_rst_n`` is active low. Its assertion is asynchronous and its release is synchronized
inside the block by two core_clk flops, so the chip may drive it from any source. Hold it low for
at least two core_clk edges with core_clk running. Edge R1 is the first core_clk edge at which
core_rst_n is sampled high. The block takes its first rx beat and its first credit return at
edge R4.

* A reset discards every TLP inside the block without a completion. A TLP on tx may be cut
  without eop, and the link layer must nullify it.
* Credit counters restart at zero. The link layer must return its partner's initial credits only
  after it has seen that port's rx_ready high after reset, because returns before edge R4 are
  lost.
* Credits that the block had not yet released are lost, so the link layer must restart its own
  flow control (normally by retraining the link) whenever core_rst_n is asserted.
* The pass-through has no reset and keeps forwarding.
* core_rst_n has no effect while test_mode is high.

Port timing
===========

.. list-table::
   :header-rows: 1
   :widths: 26 18 18 38

   * - pins
     - input delay
     - output delay
     - notes
   * - ``pN_rx_*``, ``pN_tx_*``, ``pN_cr_*``, ``pN_rel_*``
     - 500 ps
     - 500 ps
     - of the 1.176 ns period, 4 fF load, driven by a BUFx4 equivalent
   * - ``pt_*``
     - 620 ps
     - 620 ps
     - distant neighbours, 8 fF load
   * - scan and test pins (shift, capture)
     - 4 ns
     - 4 ns
     - of the 10 ns group period

The budgets are the external share of the cycle. Inside the block every input goes straight into
a register and every output comes straight from one, so the block's share is a register and the
route to its pin. Hold is checked at SS
and FF with 10 ps uncertainty.

Pins and floorplan
==================

* The outline is a rectangle 1.6:1, long east-west, fixed at RTL freeze. Its size is given in the
  design specification. The synthesized cell area is over three times the first estimate, so
  the outline given there is provisional and will grow.
* Ports 0, 1 and 2 are on the south edge and ports 3, 4 and 5 on the north, west to east, each
  over its third of the edge. Ports 0 and 3 are the host ports.
* The pass-through is on the west (``pt_w_in``, ``pt_w_out``) and east (``pt_e_in``,
  ``pt_e_out``) edges. The test pins, both clocks and the reset are on the west edge.
* The block uses M1 to M7 for signals and M8 and M9 for power. The chip cannot route signals
  over it.

Power
=====

VDD and VSS bumps sit at 50 um pitch per rail over the block and feed its M9 and M8 straps. The
block's static IR drop limit is 3% of the supply per rail at 1.25 times its workload's power,
held as 2.4% at the workload's own power, in both functional and shift modes. This is the block's
share of the chip's drop budget. Drop in the bump and package network above M9 comes on top and
belongs to the chip.

Scan
====

The block has 16 scan chains in four shift groups, four chains per group. Chain k of group g runs
from ``scan_in[4g+k]`` to ``scan_out[4g+k]``. The chain lengths, groups and register order are in
the scan report delivered with the netlist. Synthesis gives 33,405 flops, so a chain holds about
2,090 registers and a full load takes about 8,360 test-clock edges (20.9 us). Every register is
scanned except the reset synchronizer and the shift phase counter. The chains are balanced to within
one register inside a group.

Shift protocol:

1. With test_clk stopped, set test_mode high, then scan_en high.
2. Wait at least one group period (10 ns) before the first test_clk edge.
3. Clock test_clk at 2.5 ns. Group 0 shifts on the first edge, group 1 on the second, group 2 on
   the third, group 3 on the fourth, then group 0 again. No two groups shift on the same edge,
   which keeps the tester supply within its limit. A chain of L registers needs 4L edges.
4. Stop test_clk, and at least 10 ns later drop scan_en for capture.
5. Capture with test_clk at 10 ns. Every register takes the same edge.
6. Stop test_clk, and at least 10 ns later raise scan_en for the next shift.

scan_en may change only while test_clk is stopped, at least one group period before the next
edge, because the shift order depends on it reaching the phase counter and all four gate latches
first. The phase counter clears while scan_en is low, so every shift starts at group 0.

In both test modes every SRAM is deselected, so the bank and link memory outputs carry unknown
data. Pattern generation must treat the registers that capture them as unknown. The pass-through
registers are in the chains, so pt outputs toggle with scan data in the test modes.

SRAM models
===========

The 8 cell banks (fakeram7_64x256) and 4 link memories (fakeregfile_64x64) are the kit's
abstract memories. They have a layout abstract and a typical-only timing view (218 ps clock to
output, 50 ps setup and hold), and the project models their function itself. Every timing, power
and IR figure of the block that rests on them is therefore an estimate. Our timing derates the
macro arcs by 10%, and our IR analysis uses 4.0 mW per bank and 1.5 mW per link memory when
accessed every cycle. When the chip replaces them with compiled memories, the block's timing and
IR must be rerun on the real views.

Hand-off views
==============

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - view
     - contents
   * - GDS
     - merged layout of the routed block, standard cells and macro abstracts included
   * - LEF
     - abstract of the block: outline, pins, routing blockages on M1 to M7, supply pins on M9
   * - Liberty
     - timing model of the block in func mode at SS and FF
   * - netlist
     - scan-stitched gate netlist of the routed block
   * - SPEF
     - parasitics of the routed block
   * - SDC
     - one constraint set per mode: func, shift and capture
   * - scan report
     - chains, groups, scan_in and scan_out pins, lengths and register order
   * - reports
     - timing per mode and corner, static IR drop in functional and shift modes

The Makefile builds every view from a clean checkout with the installed tools: ``make layout``
routes the block and gathers the views in ``build/views``. The Liberty models are written one
corner a session, from the func constraints without their driving cell, so that the fast model
keeps the fast clock-to-output. Whether the block is signed off, and which checks are still open,
is stated in the README.
