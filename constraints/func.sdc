# Functional mode of the 117.5 MHz grade

set clk_period 8.51
source constraints/func_mode.tcl
