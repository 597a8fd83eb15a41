# Power recovery

# Downsize and raise the threshold of cells with slack
# The platform bars the fractional sizes (xp) to ease congestion, which leaves most logic at its smallest allowed size.
# At 52% utilization the core has room, so recovery may use them; the hold repair after it keeps the flow's list.
estimate_parasitics -global_routing
report_worst_slack -max
global_route -start_incremental
unset_dont_use {*xp*_ASAP7*}
repair_timing -recover_power 100 -setup_margin $::env(RECOVER_SETUP_MARGIN)
set_dont_use {*xp*_ASAP7*}

# Repair hold again, since cells sized up on late paths can speed up short ones
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
