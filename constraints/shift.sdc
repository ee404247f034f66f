# Scan shift mode

set sdc_mode shift
set clk_period 40.0
set ring_clk_period 40.0
source /opt/signoff/sdc.tcl
source constraints/clocks.tcl

# Bypass the reset synchronizers, so that the tester owns the resets
set_case_analysis 1 [get_ports scan_mode]
# Hold every scan flop on its scan input and open every clock gate
set_case_analysis 1 [get_ports scan_en]

source constraints/ports_link.tcl
source constraints/ports_dma.tcl
source constraints/ports_ring.tcl
source constraints/scan.tcl
source constraints/resets.tcl
source constraints/crossings.tcl
