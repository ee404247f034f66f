# Timing repair on the routed layout

# Repair setup, hold and the electrical limits on extracted wires, and route the changes. The margins cover
# the 12% that sign-off takes off the nominal capacitance at the fast corner and adds at the slow one.
source $::env(ROUTE_LIMITS_TCL)
repair_routed_timing -hold_margin 0.05 -extract_args [list -ext_model_file $::env(RCX_RULES)] \
    -design_args [list -cap_margin $::env(CAP_MARGIN) -slew_margin $::env(SLEW_MARGIN)]
