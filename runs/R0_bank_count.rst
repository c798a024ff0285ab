R0: bank count at the first synthesis
=====================================

The requirements plan 8 banks and accept 7 to 9 after trial synthesis. We synthesized the RTL of
that morning (write-time placement, before the buffer manager was restructured for timing) at
the slow corner with LVT cells alone, once for each bank count, to see where the cell count
lands.

========  ===========  ======  ==============
banks     logic cells  flops   slack estimate
========  ===========  ======  ==============
7         133,823      33,083  -255 ps
8         138,453      33,290  -245 ps
9         135,617      33,629  -269 ps
========  ===========  ======  ==============

The bank count moves the cell count by less than the run-to-run noise of synthesis, and every
figure is about 2.6 times the planned 52,000. The cells are in the cell-wide registers of the
ingress and egress units and in the inverter that each QN-only flop brings, none of which depend
on the bank count. 7 banks would come nearest 52,000 by a few thousand cells, but the buffer
manager alone sustains 93%, 96% and 100% of port rate with 7, 8 and 9 banks, so we keep the
planned 8. The cell count stays an open item (``signoff/pending``, key ``swc_core:size``).
