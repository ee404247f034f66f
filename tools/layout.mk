# Layout settings that only the place-and-route program takes

# Draw global placement from the flow's seed
export GLOBAL_PLACEMENT_ARGS += -random_seed $(OR_SEED)

# Build each clock tree in clusters of at most 8 sinks, the kit's fanout limit, and bound its skew, which the
# tree builder would otherwise spend on data paths
export CTS_ARGS = -sink_clustering_size 8 -max_skew 0.25

# Repair timing on the routed layout, with extracted wires
export POST_DETAIL_ROUTE_TCL = $(TOOLS_DIR)route_repair.tcl
