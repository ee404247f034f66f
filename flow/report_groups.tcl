# Worst path of each path group

# Corner and inputs come from the environment: CORNER (slow or fast), LAYOUT_DEF, SPEF, SDC, MODE, REPORT
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner $::env(CORNER)
array set cell_corner {slow slow_1p08V_125C fast fast_1p32V_m40C}
array set sram_corner {slow slow_1p08V_125C fast fast_1p32V_m55C}

# Load one corner only, so that no clock latency mixes corners
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner($corner).lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_liberty $sram/lib/${macro}_$sram_corner($corner).lib
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_lef $sram/lef/$macro.lef
}
read_def $::env(LAYOUT_DEF)
read_spef $::env(SPEF)
# Read the constraints as after the clock tree, with recovery and removal timed
set ::clock_tree_built 1
set ::sta_recovery_removal_checks_enabled 1
read_sdc $::env(SDC)
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Name the groups by their start and end points
set macros [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_1P_*"]
set groups [list \
    "Worst of all" {} \
    "SRAM read to capture" [list -from $macros] \
    "C3 decision" [list -to [get_pins -hierarchical {u_port*.u_context.newest*/D u_port*.u_context.result_*/D u_port*.u_context.tag_busy*/D}]] \
    "Link input ports" [list -from [get_ports {p*_link_rx_*}]] \
    "Link output ports" [list -to [get_ports {p*_link_tx_*}]] \
    "DMA and refetch input ports" [list -from [get_ports {p*_dma_* p*_refetch_*}]] \
    "Ready input of link_tx" [list -from [get_ports {p*_link_tx_ready}]] \
    "Ready input of dma_rx" [list -from [get_ports {p*_dma_rx_ready}]] \
    "Ready input of refetch" [list -from [get_ports {p*_refetch_ready}]] \
    "DMA and refetch output ports" [list -to [get_ports {p*_dma_* p*_refetch_*}]] \
    "Transmit sequencer, register to register" [list -from [get_cells -hierarchical u_port*.u_tx_sequencer.*] -to [get_cells -hierarchical u_port*.u_tx_sequencer.*]] \
    "Ring crossing, ring node to register file" [list -from [get_cells -hierarchical u_ring_node.*] -to [get_cells -hierarchical u_registers.*]] \
    "Ring crossing, register file to ring node" [list -from [get_cells -hierarchical u_registers.*] -to [get_cells -hierarchical u_ring_node.*]] \
    "Ring ports" [list -through [get_ports {ring_in_* ring_out_*}]] \
    "Reset release, clk" [list -from [get_cells -hierarchical u_reset_sync_clk.sync_stage2*]] \
    "Reset release to asynchronous resets, clk" [list -from [get_cells -hierarchical u_reset_sync_clk.sync_stage2*] -to [get_pins -hierarchical */RESET_B]] \
    "Reset release, ring_clk" [list -from [get_cells -hierarchical u_reset_sync_ring.sync_stage2*]] \
    "Scan enable" [list -from [get_ports scan_en]] \
]

# Report each group's worst path, setup at the slow corner and hold at the fast one
set check [expr {$corner eq "slow" ? "max" : "min"}]
set report $::env(REPORT)
set stream [open $report w]
puts $stream "Worst [expr {$check eq "max" ? "setup" : "hold"}] path of each group at the $cell_corner($corner) corner, $::env(MODE) mode\n"
close $stream
sta::redirect_file_append_begin $report
report_worst_slack -$check -digits 3
foreach {name selection} $groups {
    puts "\n=== $name"
    report_checks -path_delay $check {*}$selection -format full_clock_expanded -fields {fanout cap slew} -digits 3
}
sta::redirect_file_end
puts "Wrote $::env(REPORT)"
