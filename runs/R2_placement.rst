R2: placement with the restructured buffer manager
==================================================

The buffer manager was restructured so that write matching uses registers and the ingress head
fields only, and the read grants only pick the bank inside a pair. Synthesis then met the clock
by about 10 ps by its own estimate (118,505 cells, 33,227 registers).

Placement at the slow corner, func mode, 5% OCV and 35 ps uncertainty, before the clock tree:

=============================  ==========
core                           342.144 x 213.840 um
utilization at the floorplan   47.7%
setup WNS                      -36.75 ps (3.1% of the period)
setup TNS                      -0.53 ns
hold violations (ideal clock)  419
SLVT share                     12.2%
=============================  ==========

The worst path is the next-cell chase, from the link memory of pair 3 to the address pins of a
pair 3 bank. A trial global route counted 1,680 grid edges over the router's derated capacity and
none over the raw capacity; the worst east-west cut, through the inner east column, carries
2,526 nets against 8,270 free tracks on M2, M4 and M6.

The scan chains were stitched, 16 chains of equal length within each group, but the groups held
8,931, 9,955, 6,290 and 8,047 registers, because the RTL's group table was still a placeholder.
The table was then set from this synthesis's register counts (8,312 to 8,334 per group).

The early sign-off check on this placement failed in shift mode only: 768 tx data outputs had no
output delay, because their registers now sit behind unit gates on the root clock and the shift
SDC found no group clock for them. The shift SDC now generates the group clocks on those gates
too.
