# Functional mode of the 125 MHz grade

set clk_period 8.0
source constraints/func_mode.tcl
