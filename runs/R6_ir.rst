R6 IR: SRAM power model and the power grid
==========================================

Run R5 dropped 6.03% on VDD and 5.07% on VSS at the functional workload's 152.2 mW, against the
2.4% that the specification allows each rail at the workload's own power. The worst points were
the four link memories in the central channel. R5's record named two causes without separating
them: the SRAM power model and the grid. This run fixes both.

The layout was built from commit f9b2c50 (the frozen RTL with the test-mode
clock-gate enables), synthesized afresh and taken from the floorplan to GDS with ``make finish``
on 4 threads. Its power settings are those of commit 63374e4 and its grid that of commit
7ad3fe1. Sign-off ran ``--only power,ir`` for both workloads and ``--only drc,routing,grid`` on
that layout. The figures marked "own" below come from OpenROAD's grid analyzer run by hand on
R5's routed database, with the grid rebuilt where stated, R5's instance power, the SRAM figures
of commit 63374e4 and the committed bump points. With R5's settings that analysis gave R5's
42.2 mV exactly.

SRAM power
----------

The specification models each bank at 4.0 mW and each link memory at 1.5 mW when accessed every
cycle, scaled by the access rate, and at leakage when deselected. R5 added those full figures to
every SRAM on top of what the Liberty views already give. The views charge 1.345 pJ on every
clock edge whether or not the macro is selected, which is 2.30 mW for a bank and 4.58 mW for a
link memory (two clock pins) at 850 MHz, plus 0.129 mW of leakage. R5 therefore drew 6.5 mW at
each bank and 6.2 mW at each link memory.

The access rates come from the enable duty cycles in the activity of R5's functional power run
(window 884 to 3,236 ns, 2,000 cycles). A bank is accessed when ``ce_in`` is high and written
when ``we_in`` is also high. A link memory read and a write in the same cycle count as two
accesses.

===============  ===============================  ========  ========  ==========
macro            accesses a cycle                 model     Liberty   macro_mw
===============  ===============================  ========  ========  ==========
bank (8)         0.390 writes + 0.392 reads       3.13 mW   2.30 mW   0.83 mW
                 = 0.782 (0.775 to 0.798)
link memory (4)  0.785 reads + 0.890 writes       2.51 mW   4.58 mW   none
                 = 1.675 (1.660 to 1.681)
===============  ===============================  ========  ========  ==========

``macro_mw`` adds what the model asks beyond the views' clock-edge power, so that each access is
counted once, and the views' leakage stands. The link memory's view already gives 2.07 mW more
than the model, and sign-off refuses a figure below zero ("must be a macro of the layout, with a
power above zero"), so the link memories stay at the view's 4.7 mW and are overstated. In shift
the SRAMs are deselected and nothing is added. Their views still charge the test clock's edges
(0.32 mW a bank and 0.63 mW a link memory in R5's shift run), about 4.4 mW in all. The bench
prints no access counts, and none were added to it.

With these figures alone, on R5's grid, the functional power falls from 152.2 to 120.8 mW (own),
and the drop stays over the limit at 4.84% on VDD and 4.04% on VSS (33.9 and 28.3 mV).

Where the drop built up
-----------------------

``scripts/ir_map.py`` reads a sign-off run's ``ir`` folder and the routed DEF. It tabulates the
worst drop in 25 um tiles and at each SRAM, lists the via stacks near the worst pin, and rebuilds
the grid's resistances from the DEF to split the drop along the path from the bumps into layers.
On R5 the rebuilt network matched the solver within 0.5 mV rms over 60,000 cell pins and within
0.7 mV at the worst pin.

In R5 the drop exceeded 16.8 mV (2.4%) in the tiles between y = 75 and 150 um from x = 125 to
250 um, around the link memories and east of them, and reached 32 to 42 mV at the four link
memories. Over the banks and in the bands north and south of them it stayed between 2 and 16 mV.
By layer, along the path to the worst pin (``ir_map.py`` on each run's sign-off files; the worst
pin is a link memory in both runs):

========  ===========  ===========  ===========  ===========
layer     R5 VDD       R5 VSS       R6 IR VDD    R6 IR VSS
========  ===========  ===========  ===========  ===========
M4        1.03 mV      4.24 mV      0.55 mV      0.69 mV
M4-M5     2.68         7.71         0.87         1.35
M5        7.83         0.00         8.96         7.89
M5-M6     0.45         0.89         0.03         0.01
M6        6.84         10.91        2.96         1.34
M6-M7     0.11         0.51         0.16         0.07
M7        19.84        5.25         0.93         0.65
M7-M8     0.20         0.19         0.06         0.03
M8        2.44         4.52         0.00         0.94
M8-M9     0.08         0.39         0.02         0.01
rebuilt   41.49        34.61        14.53        12.99
solver    42.18        35.51        14.83        13.22
========  ===========  ===========  ===========  ===========

Most of the drop lay on the straps below M8. M7 straps (0.544 um, the layer's widest, every
12.5 um per rail pair) carried the current of the central channel up to 25 um to the next M8
strap of its rail. M6 (0.288 um) and M5 (0.12 um), each every 5.4 um, carried it from the link
memories and the cells beside them, whose share of the straps is the densest on the die because the crossbars
sit there too. Setting layer resistances to nearly zero (own, link memories at the model's
2.51 mW, R5's grid) gave the same picture:

==================================  ===================
layers made ideal                   VDD worst drop
==================================  ===================
none                                23.3 mV
M8, M9 and their vias               16.2 mV
M7 and the M6 to M7 vias            12.0 mV
M4 to M6 and their vias             9.1 mV
==================================  ===================

Fix
---

``flow/pdn.tcl`` now draws

* the core's M5 straps every 2.7 um and its M7 straps every 6.25 um, twice as dense as before;
* a pair of 1.8 um M8 straps (VDD and VSS side by side, 1.2 um apart) halfway between the bump
  rows, and the same on M9 between the bump columns, so that M7 carries current at most 14 um to
  a strap of its rail.

M8 and M9 carry power only, and the bumps stay where they were, 50 um apart for each rail.
``scripts/power_sources.py`` now writes bump points from the widest straps only, and ``make
bumps`` on the new layout wrote the same 35 VDD and 28 VSS points.

Own runs on R5's placement compared grids. The first ones still had the link memories at the
model's 2.51 mW, the later ones at the view's 4.7 mW that sign-off keeps:

====================================================  ============  ===========
grid                                                  link 2.51 mW  link 4.7 mW
====================================================  ============  ===========
R5                                                    23.3 / 21.1   33.9 / 28.3
M7 every 6.25 um                                      18.0
M7 every 6.25 um, own M5 straps on the link memories  18.0
M7 every 6.25 um, M5 0.216 um wide                    16.3
M7 every 6.25 um, M5 every 2.7 um                     14.2 / 12.5   21.5
the same, own M5 straps on the link memories                        22.0
the same, own M5 and M6 straps on the link memories                 39.0
the same, M8 pairs                                                  15.9 / 13.4
the same, M8 and M9 pairs (chosen)                                  15.1 / 13.0
====================================================  ============  ===========

(Worst drop in mV, VDD / VSS where both rails were run, else VDD.) Straps of the link memories' own macro grid
replaced the core's over them and lost vias (PDN-0195), so they made things worse. Wider M8 and
M9 straps are barred, 2 um being those layers' maximum width.

The denser M5 and M7 take signal tracks. On the layout with the M5 and M7 change alone, global
routing counted 5.3% less resource than R5 (M5 10.5%, M7 12.3%, M4 4.2% less for the extra via
stacks), and 5,276 grid edges over the derated capacity against R5's 1,672. Detailed routing
ended with no router violations, and sign-off's routing and grid checks passed on that layout.
On the final layout, with the M8 and M9 pairs as well, global routing had 3,384 edges over the
derated capacity, the tightest spot at 115% of what detailed routing can fill. Detailed routing
took 7.5 minutes of processor time against R5's 3.6 and ended with no router violations.

Results
-------

From the report of the sign-off run of the functional workload on the new layout::

    PASS  power        3 of 3 items passed, 2715 s
    FAIL  ir           2 of 3 items passed, 3289 s
      drop/VDD   2.1191 % (at most 2.4), 14.8 mV at g_pair[3].u_bank_pair.u_link.u_ram (175.468, 122.976)
      drop/VSS   1.8884 % (at most 2.4), 13.2 mV at g_pair[0].u_bank_pair.u_link.u_ram (167.108, 91.008)
      pending/*  nothing fails under the pending row swc_core:ir: remove the row

Both rails pass. The ir check fails only because ``signoff/pending`` still lists ``swc_core:ir``,
a row that must now go.

=================  ======  =========================  =========================  ========
workload           rail    R5                         R6 IR                      limit
=================  ======  =========================  =========================  ========
func               power   152.2 mW                   123.8 mW
func               VDD     6.03% (42.2 mV)            2.12% (14.8 mV)            2.4%
func               VSS     5.07% (35.5 mV)            1.89% (13.2 mV)            2.4%
shift              power   31.8 mW                    32.0 mW
shift              VDD     0.95% (6.7 mV)             not finished               2.4%
shift              VSS     0.77% (5.4 mV)             not finished               2.4%
=================  ======  =========================  =========================  ========

R5's figures come from its power and IR re-runs (``R5_frozen_rtl.rst``). R6 IR's come from
sign-off on the layout of commit f9b2c50 with the grid of commit 7ad3fe1 and the power settings
of commit 63374e4. Of the 123.8 mW,
the SRAMs draw 45.2 mW (76.6 mW in R5). The access rates measured again in this run's activity
came out the same as R5's. The drop map of the functional run is ``doc/ir_map.png``, written by
``scripts/ir_map.py``. The drop is now highest at the link memories themselves, where M5 takes
most of it. No cell pin drops more than 11.1 mV on VDD or 10.8 mV on VSS.

What went unchecked
-------------------

* The shift workload's IR drop on the new layout. Its sign-off run passed power (32.0 mW, from
  its instance table) and was then stopped by the machine's out-of-memory killer during the IR
  step. It was started again and had not reported when this record was written. Its settings
  are R5's, which dropped 0.95% on the sparser grid.
* DRC. The ``drc,routing,grid`` run passed grid, and its DRC had not finished when this record
  was written. Its routing check stopped when the out-of-memory killer took the router's rule
  check of one tile ("openroad exited with -9"); the other five routing items passed, and the
  check was started again alone. On the layout with the M5 and M7 change alone, which has the
  same signal layers, the routing and grid checks passed.
* Timing. No sign-off timing ran on this layout. After the ECO round the flow's own timing gave
  setup +2.5 ps and hold +5.1 ps, against R5's +22.8 and +5.9 ps. A layout of commit f9b2c50
  with the old grid was not built, so the setup loss is not split between the grid and the RTL
  change of f9b2c50.
* The layout does not have the clock trunks and the scan order by clock leaf of commit bfd2910,
  which cut the hold buffers. IR must be judged again on a layout with both.
* The link memories are overstated by 2.07 mW each in func mode, and the SRAMs by about 4.4 mW
  in shift, as the SRAM power section explains. The SRAM views are typical-only stand-ins, so
  every power and IR figure here is an estimate.
