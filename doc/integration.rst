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
* Inside the block the selected clock passes four group clock gates. The chip must balance its
  clock to the block against the insertion delays below (run R11, ``make measure``, latest rising
  arrival at a register from the clock pin, extracted parasitics, no derate). Port budgets count
  from the mean register arrival, so the chip's clock edge at the block's registers, not at its
  pin, is what the budgets below refer to.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - clock
     - mean, SS
     - latest, SS
     - mean, FF
     - latest, FF
   * - ``core_clk``
     - 622.2 ps
     - 663.0 ps
     - 374.3 ps
     - 402.8 ps
   * - ``test_clk``
     - 633.1 ps
     - 673.9 ps
     - 378.9 ps
     - 407.4 ps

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
   * - ``pN_cr_valid``, ``pN_cr_class``, ``pN_tx_ready``; on ports 0 and 3 also ``pN_rx_valid``,
       ``pN_rx_sop``, ``pN_rx_eop`` and the Fmt and Type bits of ``pN_rx_data``
     - 500 ps
     - (inputs only)
     - logic inside the block before the first register: the egress pick and request logic
       (``pN_cr_*``), the tx register, its clock gate enable and the staging state
       (``pN_tx_ready``), and rx_ready on the host ports (rx)
   * - ``pt_*``
     - 620 ps
     - 620 ps
     - distant neighbours, 8 fF load
   * - scan and test pins (shift, capture)
     - 4 ns
     - 4 ns
     - of the 10 ns group period

The budgets are the external share of the cycle. Every output comes straight from a register,
and every input not in the second row goes straight into one. The inputs in the second row feed
logic inside the block before their first register, which the rest of the cycle after their
500 ps budget is spent on, so the chip must not give them more than 500 ps. Hold is checked at
SS and FF with 10 ps uncertainty.

Pins and floorplan
==================

* The outline is a rectangle 1.6:1, long east-west, fixed at RTL freeze: die 342.576 x 214.110
  um (73,349 um2), as the design specification records. It does not change with later RTL.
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

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - mode
     - power
     - static drop, VDD / VSS
     - source
   * - func (sustained workload)
     - 159.0 mW
     - 2.25% / 2.01% (15.8 / 14.1 mV)
     - run R9, sign-off power and ir
   * - shift (random data in every chain)
     - 43.4 mW
     - 0.43% / 0.47% (3.0 / 3.3 mV)
     - run R9, sign-off power and ir

The IR figures assume ideal supplies at 35 VDD and 28 VSS bump points, each rail on a 50 um grid
and the two rails offset by 25 um, on the crossings of the widest M8 and M9 straps
(``signoff/swc_core.bumps.toml``, written by ``make bumps`` from the routed design). At 1.25
times its functional power the block takes about 2.8% of the 3% chip budget on VDD, so the chip
has about 0.2% of the supply left for the bump and package network above it. The worst points are
the four link memories in the central channel. The SRAM power is an estimate: 4.0 mW a bank and
1.5 mW a link memory at one access a cycle, scaled by the measured access rates, counted once
against what the timing views already charge.

Scan
====

The block has 16 scan chains in four shift groups, four chains per group. Chain k of group g runs
from ``scan_in[4g+k]`` to ``scan_out[4g+k]``. The chain lengths, groups and register order are in
the scan file delivered with the netlist (``swc_core.scan``, Hand-off views). The routed design
of run R11 has 42,411 scan registers in groups of 10,576, 10,659, 10,588 and 10,588, and chains of
2,644 to 2,665 registers, so a full load takes 4 x 2,665 = 10,660 test-clock edges (26.65 us).
Every register is scanned except the reset synchronizer and the shift phase counter. The chains are balanced to
within one register inside a group, and after the clock tree they are stitched again leaf by leaf
of the tree, so their order comes from the routed database only.

Shift protocol:

1. Before the first shift after power-up, give one test_clk edge with test_mode high and scan_en
   low.
2. With test_clk stopped, set test_mode high, then scan_en high.
3. Wait at least one group period (10 ns) before the first test_clk edge.
4. Clock test_clk at 2.5 ns. Group 0 shifts on the first edge, group 1 on the second, group 2 on
   the third, group 3 on the fourth, then group 0 again. No two groups shift on the same edge,
   which keeps the tester supply within its limit. A chain of L registers needs 4L edges.
5. Stop test_clk, and at least 10 ns later drop scan_en for capture.
6. Capture with test_clk at 10 ns. Every register takes the same edge.
7. Stop test_clk, and at least 10 ns later raise scan_en for the next shift.

scan_en may change only while test_clk is stopped, at least one group period before the next
edge, because the shift order depends on it reaching the phase counter and all four gate latches
first. The phase counter has no reset. It clears on each clock edge while scan_en is low, so a
shift that follows such an edge starts at group 0.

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

``make views`` writes every view of the routed block into ``build/views`` and ``make views-check``
reads each one back with a tool other than the one that wrote it. The Liberty models and the SPEF
use the parasitics that sign-off extracted, so ``make signoff`` must have run on the same database
first. Whether the block is signed off, and which checks are still open, is stated in the README.

.. list-table::
   :header-rows: 1
   :widths: 34 18 48

   * - file
     - target
     - contents
   * - ``swc_core.gds``
     - ``views-gds``
     - layout of the block with the standard cells merged. The SRAM macros are placed as
       references to the empty cells ``fakeram7_64x256`` and ``fakeregfile_64x64``, so the chip's
       merge must bring their layout.
   * - ``swc_core.lef``
     - ``views-physical``
     - abstract of the block: signal pins on M5 and M6 at the edges, obstruction over the whole
       block on M1 to M7 and over the M8 straps, VDD and VSS pins on the M9 straps
   * - ``swc_core.v``
     - ``views-physical``
     - routed, scan-stitched netlist without fill, decap and tap cells, for timing and simulation
   * - ``swc_core_scan.v``
     - ``views-physical``
     - the same netlist with every placed instance, in which the chains are traced
   * - ``swc_core_MODE_CORNER.lib``
     - ``views-models``
     - timing model for func, shift and capture at SS and FF
   * - ``swc_core_CORNER.spef``
     - ``views-spef``
     - parasitics at SS, TT and FF
   * - ``swc_core_MODE.sdc``
     - ``views-sdc``
     - each mode's constraints as sign-off reads them (shift also needs
       ``swc_core_shift_pins.tcl``)
   * - ``swc_core_MODE_CORNER.effective.sdc``
     - ``views-sdc``
     - the constraints that sign-off applied at each corner, in plain SDC and in ns
   * - ``swc_core.scan``
     - ``scan-handoff``
     - chains, groups, scan pins, lengths and register order

* Each Liberty model is written in a session of its own, one mode at one corner, from the mode's
  SDC without its ``set_driving_cell``. With several corners loaded the fast model would carry the
  slow clock-to-output, and a driving cell on the clock port would be counted into every arc.
* The model writer leaves out path exceptions given with ``-to`` or ``-through`` an inner pin, and
  warns when it does. None of the three mode SDCs has one at present.
* The mode SDCs place the port budgets at the mean clock arrival with a procedure of the sign-off
  command. A chip flow without that command should read the effective SDCs, which name the
  reference pin that sign-off chose at each corner.
* The effective SDCs give times in ns and carry no ``set_units`` line, while the kit's Liberty
  is in ps. Read them after ``set_cmd_units -time ns``, or a timer takes the 1.176 ns period as
  1.176 ps (seen on run R9: -1,044 ps of setup at SS in func).
* The kit has one set of extraction rules, so the three SPEF files are identical. The corner comes
  from the Liberty that is read with them.

The scan file gives one line for each chain and one for each register below it::

    chain 0 group 0 scan_in scan_in[0] scan_out scan_out[0] length 2644 scan_out_polarity true
      1 - u_buffer_mgr.u_alloc.free_map_q[415]$_DFF_P_

The registers are listed from scan_in. The sign gives the polarity of the register's QN against
scan_in, because every scan flop drives QN only.

Read-back
---------

``make views-check`` compares what each reader finds with counts taken from the routed database
when the views were written, and writes ``build/views/readback.rpt`` with one PASS or FAIL line for
each comparison. A read-back that cannot run to its end fails. ``make views-check-bad`` shows it
failing on a LEF without one pin, on a scan file whose chain 0 skips a register and on a missing
Liberty model.

=====================  ========  =====================================================================
view                   reader    compared
=====================  ========  =====================================================================
GDS                    KLayout   top cell, outline, instances of every master, pin labels on each layer
LEF                    KLayout   size, pins and their layers, supply pins on M9, obstruction layers
netlists               OpenSTA   instances, registers, ports, nets and pins on nets
SPEF                   OpenSTA   every driver with a load is annotated, at each corner
Liberty models         OpenSTA   ports, clock-to-output range, FF faster than SS in each mode
SDC                    OpenSTA   clocks, setup and hold at SS; effective SDCs give the same clocks
scan file              OpenSTA   every chain traced again in the scan netlist, register by register
=====================  ========  =====================================================================

The setup and hold figures of the SDC read-back only show that the constraints read. On run R9 the
func read-back reads +16.4 ps of setup at SS, while sign-off's own timer session reads -71.6 ps
on the same views; the cause of the difference was not found.
