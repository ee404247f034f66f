# Synthesis of shorelark_ere

set out_dir [lindex $argv 0]
set sources [lrange $argv 1 end]
file mkdir $out_dir
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

# Read the slow corner, cells first for the time unit
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}

# Read the technology for wire estimates, then cells and macros for their sizes
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $sram/lef/$macro.lef
}

# Map every register to sg13g2_dfrbpq_1, whose scan twin sg13g2_sdfrbpq_1 the floorplan swaps in
set_dont_use {sg13g2_sdf* sg13g2_dfrbp_* sg13g2_dfrbpq_2 sg13g2_dl* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_lgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}
set_thread_count 8

# Keep every register of the RTL under its own name and polarity, and let the CRC's XOR rows share gates
set_reset_inputs {rst_n ring_rst_n}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -rebuild parities

# Keep a copy of the sources as read
# The equivalence check compares the RTL with this copy first, because a netlist of older RTL leaves the
# checker without an answer at the end of its budget rather than with a difference.
file delete -force $out_dir/sources
foreach source $sources {
    set copy $out_dir/sources/[string trimleft $source /]
    file mkdir [file dirname $copy]
    file copy $source $copy
}

# Read the RTL in the order given, packages first
read_rtl -top shorelark_ere {*}$sources
# The grade's layout constraints, which set the main clock's period
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Keep every clock gate, also one whose enable is constant
set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
puts "Keeping [llength $clock_gates] clock gates"
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# Build at the top effort, since the logic area hardly moves with the clock and only the longer search of
# the mapping saves area. Build four times from different draws and keep the best: one draw of release 1.7's
# RTL gave the 125 MHz grade 80,366 cells and 2,456,117 um2, four gave 77,540 cells and 2,439,476 um2.
synthesize -effort max -tries 4 -stages $out_dir/stages
report_results
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/shorelark_ere.v
