include = ["signoff/swc_core.limits.toml", "signoff/swc_core.base.toml", "signoff/swc_core.bumps.toml"]

# SHIFT POWER
# Power and IR drop while the chains shift random data, from a run of their
# own: the main configuration measures the functional workload. The SRAMs
# are deselected in shift and are counted at their idle share, none.
[power]
mode = "shift"
workload = "test=shift"
