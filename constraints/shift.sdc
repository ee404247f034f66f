# Scan shift mode

set sdc_mode shift
set clk_period 40.0
set ring_clk_period 40.0
source /opt/signoff/sdc.tcl
source constraints/clocks.tcl

# Keep the slew of every net, clocks included, within the design rule
set_max_transition 1.0 [current_design]

# Bypass the reset synchronizers, so that the tester owns the resets
set_case_analysis 1 [get_ports scan_mode]
# Leave scan_en free, so that its tree to the scan flops and clock gates is timed for the switch between
# shift and capture, which a tester makes under this 40 ns clock

source constraints/ports_link.tcl
source constraints/ports_dma.tcl
source constraints/ports_ring.tcl
source constraints/scan.tcl
source constraints/resets.tcl
source constraints/crossings.tcl
