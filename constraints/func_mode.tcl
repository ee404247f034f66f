# Functional mode, for the main clock period that the grade's file sets in clk_period

set sdc_mode func
set ring_clk_period 40.0
source /opt/signoff/sdc.tcl
source constraints/clocks.tcl

# Keep the slew of every net, clocks included, within the design rule
set_max_transition 1.0 [current_design]

# Hold the reset synchronizers in use, as in the field
set_case_analysis 0 [get_ports scan_mode]
# Hold every scan flop on its functional input and every clock gate on its enable
set_case_analysis 0 [get_ports scan_en]

source constraints/ports_link.tcl
source constraints/ports_dma.tcl
source constraints/ports_ring.tcl
source constraints/scan.tcl
source constraints/resets.tcl
source constraints/crossings.tcl
