include = ["signoff/swc_core.limits.toml", "signoff/swc_core.base.toml", "signoff/swc_core.bumps.toml"]

# The constraint audit searches from each of the 2,825 port bits on its own, which takes 1 to 5 s
# a bit in the sign-off timer at this size, against a one-hour limit on each timer session.
patience = 3

# POWER
# The sustained workload's measuring window, in functional mode. The run
# misses its rate goal, which the bench run judges, so the power run replays
# the same traffic without that verdict. Banks and link memories have no
# power in their views. Each is counted as if it were accessed every cycle,
# which overstates their share of the workload.
[power]
mode = "func"
workload = "+test=workload +activity_only"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
macro_mw.fakeram7_64x256 = 4.0
macro_mw.fakeregfile_64x64 = 1.5
