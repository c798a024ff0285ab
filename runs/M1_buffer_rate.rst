M1: sustained rate of the first buffer design
=============================================

Before the buffer manager RTL settled, we ran a cycle model of the shared buffer: six ingresses
at one beat per cycle, each egress reading the stream of one ingress, pairs that serve one read
and one write per cycle, and the first design's rules (each cell's bank chosen one cell ahead
against a table of claimed write cycles, writes before reads, three staging cells per egress, a
three-cell ingress FIFO). The model is a short scratch script and is not kept in the repository.

The lowest egress reached 68% of port rate with 17-beat TLPs on all six ports (61% with 7 banks).
A read lost to a write in its bank in about 40% of cycles, and a pair serves one read per cycle.

=================================================  =======  =======  =======
rule set (17-beat TLPs, lowest egress)             7 banks  8 banks  9 banks
=================================================  =======  =======  =======
one ahead, writes first, 3 staging cells           0.61     0.68
reads first, bank fixed one ahead                           0.80
bank chosen at the write, reads first, 3 staging   0.85     0.89
bank chosen at the write, 4-cell FIFO, 6 staging   0.97     0.99
=================================================  =======  =======  =======

Choosing the bank at the write means that a cell's link entry cannot name its successor when the
cell is written, so every next link is written later, once the successor is placed. The design
took the last row of the table (revision B in the specification). The same model gives 0.31, 0.62
and 0.61 for 1-, 2- and 3-beat TLPs, held by the second link write of every first cell; these are
open items.
