# Layout constraints of the 125 MHz grade

set clk_period 8.0
source constraints/flow_mode.tcl
