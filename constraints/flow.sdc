# Layout constraints of the 117.5 MHz grade

set clk_period 8.51
set slew_rule_from_placement 1
source constraints/flow_mode.tcl
