# REPAIR SETTINGS
# Set in the design before global placement, and kept in every database that
# follows. The router's repair prices one percent of the period at 1.2 percent
# of area by default, and on run R8 it stopped each stage with the clock
# missed, reporting that room was not short and that further steps gained
# less than they cost; the long nets to the far bank columns kept repeaters
# too small for their load. At 10 percent, and with repair going on for the
# ends within reach once the worst end stops improving, global route came out
# at -105.6 ps against -155.1 ps on the same netlist (run R9).
set_opt_config -area_per_period 10 -close_reachable 1
