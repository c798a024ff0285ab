M2: bench runs in the sign-off simulator
========================================

The testbench passed 8 of its 12 runs in the four-state simulator, but in the two-state simulator
that the sign-off command uses every run stopped at the first configuration request: the
completion was never sent. The egress head register loaded the wrong read data.

The registers of each unit hung from a group clock gate of the clock control, and the cell-wide
registers sat behind a second, per-register gate fed by that group clock. With the kit's
clock-gate model, the simulator evaluated the second gate's output after the registers of the
first level had taken their new values at the same edge. Bypassing the group gates in a scratch
copy made every run behave as in the four-state simulator, which confirmed the cause.

The RTL now keeps every register behind one gate at most: the per-register gates run from the
root clock with their group's shift enable folded into their enable. In func mode the group
enable is a constant 1, and in shift mode the gate opens on its group's phase as before. The
bench then gave the same results in both simulators (workload 91.1, latency 13 and 2, the
same four misses).

The same investigation found a recursive pair of bench functions (fail and conclude) that the
simulator could not compile once the bench was split into many files; the recursion was removed.
