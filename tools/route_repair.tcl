# Timing repair on the routed layout

# Repair setup, hold and the electrical limits on extracted wires, and route the changes. The margins cover
# the 12% that sign-off takes off the nominal capacitance at the fast corner and adds at the slow one.
# Take the wires' and vias' resistance from the technology LEF (-lef_res), as sign-off does. The extraction
# rules give about half of it: a 2,378 um scan enable net on release 1.7's first 125 MHz base read 1,192 ohm
# there, 2,556 ohm at sign-off and 2,936 ohm from the LEF, so the repair left its far pin at 0.72 ns of slew
# and sign-off read 1.04 ns.
source $::env(ROUTE_LIMITS_TCL)
repair_routed_timing -hold_margin 0.05 -extract_args [list -ext_model_file $::env(RCX_RULES) -lef_res] \
    -design_args [list -cap_margin $::env(CAP_MARGIN) -slew_margin $::env(SLEW_MARGIN)]
