# Routing and finishing settings

# Global routing capacity by layer, and no stock metrics, as the project reports its own
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_global.tcl
export SKIP_REPORT_METRICS = 1

# Tighter limits for the repair on the routed layout
export ROUTE_LIMITS_TCL = $(FLOW_DIR)/route_limits.tcl

# Fill with filler cells alone, since the kit's decap cells break rule M1.b
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
