# Layout settings that only the place-and-route program takes

# Draw global placement from the flow's seed
export GLOBAL_PLACEMENT_ARGS += -random_seed $(OR_SEED)

# Build each clock tree in clusters of at most 8 sinks, the kit's fanout limit, and bound its skew, which the
# tree builder would otherwise spend on data paths. Leaves aim at 150 ps of slew at the slow corner, about
# 95 ps at the typical one where sign-off allows 150, in place of the libraries' 84 ps, which sized most
# leaf buffers at four times the drive.
export CTS_ARGS = -sink_clustering_size 8 -max_skew 0.25 -max_slew 0.15

# Repair timing on the routed layout, with extracted wires
export POST_DETAIL_ROUTE_TCL = $(TOOLS_DIR)route_repair.tcl
