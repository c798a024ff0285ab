include = ["signoff/swc_core.limits.toml", "signoff/swc_core.base.toml", "signoff/swc_core.bumps.toml"]

# SHIFT POWER
# Power and IR drop while the chains shift random data, from a run of their
# own: the main configuration measures the functional workload. The SRAMs
# are deselected in shift and draw leakage only, so nothing is added to
# their Liberty views. The views still charge each test-clock edge (0.32 mW
# a bank and 0.63 mW a link memory in run R5's shift run), which sign-off
# cannot take off, so the SRAM share is overstated by about 4.4 mW.
[power]
mode = "shift"
workload = "test=shift"
