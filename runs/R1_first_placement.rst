R1: first placement of the whole core
=====================================

The first netlist of the whole core (write-time placement in the buffer manager, before its
timing restructure) went through floorplan, power grid, scan swap, global placement, scan
stitching and detailed placement.

The worst paths ran from the link memories of pairs 2 and 3, which the plan put in the side
channels beside their columns, to the buffer manager and the egress chase logic in the central
channel. A link memory talks to nothing else, so we moved all four link memories into the middle
of the central channel and placed again on the same netlist.

===========================  ===============  ==================
                             side channels    central channel
===========================  ===============  ==================
placed setup WNS (SS, func)  -124 ps          -86 ps
placed setup TNS             -32.8 ns         -7.3 ns
===========================  ===============  ==================

Synthesis of that netlist also missed the clock by about 430 ps on the buffer manager (the read
address through the write choice into the link write port), which led to the restructured buffer
manager of run R2. The shift-group table of the RTL was still a placeholder, and the groups
were far apart.
