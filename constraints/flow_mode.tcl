# Layout constraints, for the main clock period that the grade's file sets in clk_period

set sdc_mode func
set ring_clk_period 40.0
source /opt/signoff/sdc.tcl
source constraints/clocks.tcl

# Leave the slew rule to the routed repair, which aims at 0.88 ns, and hold placement and the clock tree to the
# libraries' limits alone. With the rule from placement on, timing repair spent 22,000 um2 more on buffers and
# sizing in the 125 MHz grade, and a first layout of release 1.7 filled 52.8% of the free core in the 117.5 MHz
# grade, against 52.5% without it. That grade kept the rule until release 1.6, because without it
# legalization moved ten cells over 300 um across port 0's window channel; with the channel's soft blockages
# dropped (flow/tapcell.tcl), its largest move is under 200 um.

# Ask 0.8 ns more setup margin of every register that the C3 decision loads. The base keeps 0.6 ns there for
# the respin's spare gates, and the clock tree and routing take up to 0.2 ns of what placement shows.
set c3_margin 0.8
set c3_clock_pins [get_pins {u_port*.u_context.newest*/CLK u_port*.u_context.result_*/CLK u_port*.u_context.tag_busy*/CLK}]
set_clock_uncertainty -setup [expr {0.25 + $c3_margin}] $c3_clock_pins

# Hold the reset synchronizers in use. In shift mode scan_mode hands rst_n straight to every flop under a
# 40 ns clock, and timing that bypass at the main clock's period would only spend repair on buffers that
# sign-off never needs.
set_case_analysis 0 [get_ports scan_mode]

# Leave scan_en free, so that repair builds its buffer tree and mends hold on the shift paths at the main
# clock, which covers the slower shift clock too
source constraints/ports_link.tcl
source constraints/ports_dma.tcl
source constraints/ports_ring.tcl
source constraints/scan.tcl
source constraints/resets.tcl
source constraints/crossings.tcl

# Time scan_en over four main clock periods. It only switches in shift mode, where the clock has 40 ns, and
# functional mode holds it at 0, so charging it one main clock period would spend repair on its buffer tree
# for nothing. The hold check stays on the launching edge.
set_multicycle_path -setup 4 -from [get_ports scan_en]
set_multicycle_path -hold 3 -from [get_ports scan_en]
