# Layout constraints, for the main clock period that the grade's file sets in clk_period

set sdc_mode func
set ring_clk_period 40.0
source /opt/signoff/sdc.tcl
source constraints/clocks.tcl

# Hold placement and the clock tree to the slew rule where the grade's file asks for it. The 125 MHz grade
# leaves it to the routed repair: with the rule from placement on, timing repair there spent 22,000 um2 more
# on buffers and sizing, which took the grade over its utilization, and ended 0.44 ns worse in setup. The
# 117.5 MHz grade keeps it, because without it legalization moved ten cells over 300 um there.
if {$slew_rule_from_placement} {
    set_max_transition 1.0 [current_design]
}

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
