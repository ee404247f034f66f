# Timing repair on the routed layout

# Repair setup and hold on extracted wires, and route the changes. The hold margin covers the 12% that
# sign-off takes off the nominal capacitance at the fast corner.
repair_routed_timing -hold_margin 0.05 -extract_args [list -ext_model_file $::env(RCX_RULES)]
