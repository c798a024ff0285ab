include = ["signoff/swc_core.limits.toml", "signoff/swc_core.base.toml", "signoff/swc_core.bumps.toml"]

# The constraint audit searches from each of the 2,825 port bits on its own, which takes 1 to 5 s
# a bit in the sign-off timer at this size, against a one-hour limit on each timer session.
patience = 3

# POWER
# The sustained workload's measuring window, in functional mode. The rate
# goal is judged by the bench run, so the power run replays the same traffic
# without that verdict.
#
# Each bank draws 4.0 mW and each link memory 1.5 mW when accessed every
# cycle, scaled by the access rate, and leakage when deselected. The rates
# are the read and write cycles counted at each macro's enable pins in the
# revision C workload run in the simulator (window 821 to 3,173 ns, 2,000
# cycles), averaged over the instances:
#   bank: 0.4025 writes + 0.4024 reads = 0.8049 accesses a cycle, from
#   0.7875 to 0.8190 over the eight banks
#   link memory: 0.5725 reads + 0.8185 writes = 1.3910 accesses a cycle, with
#   a read and a write in one cycle counted as two accesses, from 1.3805 to
#   1.4070 over the four
# The Liberty views already charge 1.345 pJ on both edges of each clock pin
# whether or not the macro is selected, 2 x 1.345 pJ x 850 MHz = 2.29 mW a
# bank and twice that, 4.57 mW, a link memory with its two clock pins, and
# their leakage (0.129 mW) stands. Only the rest of the model is added, so
# that each access is counted once:
#   bank: 4.0 x 0.8049 - 2.29 = 3.22 - 2.29 = 0.93 mW
#   link memory: 1.5 x 1.3910 = 2.09 mW, under the view's 4.57 mW, so nothing
#   is added and the view overstates it by 2.48 mW (sign-off takes no
#   negative value)
[power]
mode = "func"
workload = "+test=workload +activity_only"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
macro_mw.fakeram7_64x256 = 0.93
