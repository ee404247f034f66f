# Layout constraints of the 117.5 MHz grade

set clk_period 8.51
source constraints/flow_mode.tcl
