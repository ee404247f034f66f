# Setup repair after placement

# Repair setup on the global placement, before the legalizer settles the cells, so that the placed
# layout shows what the netlist can reach rather than what synthesis estimated
estimate_parasitics -placement
repair_timing_helper -setup
