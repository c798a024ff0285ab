R3: make ci on a clean checkout
===============================

``make ci`` ran on a clean checkout of commit d409a3d with an empty home folder: the sign-off
lock, design and bench checks, synthesis, floorplan, power grid, scan swap and stitching,
placement with the repair that follows it, equivalence of the synthesized netlist with the RTL,
the floorplan and scan rules, the trace check and the early sign-off check.

=======================================  ==========================================
bench (sign-off, 12 runs)                OPEN: 8 pass, 4 fail as listed in pending
synthesis                                119,278 cells, 118,580 without buffers and ties,
                                         33,313 flops, met by 14 ps by its own estimate
equivalence with the RTL                 EQUIVALENT
outline                                  die 345.6 x 216.0 um, core 342.1 x 213.8 um
utilization at the floorplan             47.9%
shift groups                             8,312, 8,332, 8,331, 8,334 registers (0.3%)
chains                                   16, lengths 2,078 to 2,084, within one per group
worst east-west cut                      2,587 nets for 8,270 free tracks (31%)
setup after detailed placement (SS)      WNS -187 ps, TNS -155 ns
setup after the repair that follows it   WNS 0, TNS 0
hold endpoints under 0 (ideal clocks)    409 after placement, 0 after the repair
trial global route                       820 grid edges over the derated capacity
early sign-off on the placed DEF         PARTIAL: sdc, constrained, exceptions and
                                         placement (taps) pass in every mode and corner
wall time of make ci                     50 minutes, with other runs on the machine
=======================================  ==========================================

The worst path after detailed placement starts at a read-valid register of the buffer manager
and runs through the egress chase logic and the read arbitration to the address pins of a bank
of pair 3, about thirty cells. Run R2, on the RTL before the fixes of review findings RB-2 and
RB-3, had -36.8 ps on the chase path; the fixes add a row compare to the read grant and a
subtraction to the egress pick, and the whole placement moved with the new netlist. The repair
after placement closes it, so the first clock tree can start from the repaired placement, but the
path is the first to shorten in the RTL.

A mutant run outside CI stopped before drawing any mutant, because the mutant check needs every
bench run to pass with no mutant on, and four runs fail. Not run: clock tree, routing, the whole
sign-off, mutants and coverage.
