include = ["signoff/swc_core.limits.toml", "signoff/swc_core.base.toml", "signoff/swc_core.bumps.toml"]

# The constraint audit searches from each of the 2,825 port bits on its own, which takes 1 to 5 s
# a bit in the sign-off timer at this size, against a one-hour limit on each timer session.
patience = 3

# POWER
# The sustained workload's measuring window, in functional mode. The run
# misses its rate goal, which the bench run judges, so the power run replays
# the same traffic without that verdict.
#
# Each bank draws 4.0 mW and each link memory 1.5 mW when accessed every
# cycle, scaled by the access rate, and leakage when deselected. The rates
# come from the enable duty cycles in the activity of run R5's power run
# (window 884 to 3,236 ns, 2,000 cycles):
#   bank: 0.390 writes + 0.392 reads = 0.782 accesses a cycle (0.775 to 0.798)
#   link memory: 0.785 reads + 0.890 writes = 1.675 accesses a cycle, with a
#   read and a write in one cycle counted as two accesses (1.660 to 1.681)
# The Liberty views already charge 1.345 pJ on every clock edge whether or
# not the macro is selected, 2.30 mW a bank and 4.58 mW a link memory at
# 850 MHz, and their leakage (0.129 mW) stands. Only the rest of the model is
# added, so that each access is counted once:
#   bank: 4.0 x 0.782 - 2.30 = 0.83 mW
#   link memory: 1.5 x 1.675 = 2.51 mW, under the view's 4.58 mW, so nothing
#   is added and the view's figure stands (sign-off takes no negative value)
[power]
mode = "func"
workload = "+test=workload +activity_only"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
macro_mw.fakeram7_64x256 = 0.83
