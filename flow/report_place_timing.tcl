# Placed timing by unit

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

# Load the slow corner and the placed layout
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}
read_db $::env(PLACED_ODB)
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# Sum up the design
set report $::env(REPORT)
with_output_to_variable summary {
    report_worst_slack -max -digits 3
    report_tns -digits 3
}
set stream [open $report w]
puts $stream "Placed timing at the slow corner, ideal clocks, wires estimated from placement"
puts $stream [string trim $summary]
close $stream

# List the endpoints near the clock, then the worst paths in full
with_output_to_variable endpoints {report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -format end -slack_max 0.5}
with_output_to_variable paths {report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 3}

# Bucket those endpoints by unit
set units {}
foreach line [split $endpoints \n] {
    if {![regexp {^(\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+)} $line -> pin slack]} {
        continue
    }
    set pin [string map {\\ {}} $pin]
    set parts [split $pin .]
    if {[string match u_port* [lindex $parts 0]]} {
        set unit [join [lrange $parts 0 1] .]
        if {[lindex $parts 1] eq "u_tx_sequencer" && [lindex $parts 2] in {u_window u_crc}} {
            append unit .[lindex $parts 2]
        }
    } elseif {[llength $parts] > 1} {
        set unit [lindex $parts 0]
    } else {
        set unit "(ports and top)"
    }
    if {![dict exists $units $unit]} {
        dict set units $unit [list 0 1e9 0.0 $pin]
    }
    lassign [dict get $units $unit] count worst total worst_pin
    if {$slack < $worst} {
        set worst $slack
        set worst_pin $pin
    }
    dict set units $unit [list [expr {$count + 1}] $worst [expr {$total + $slack}] $worst_pin]
}
set stream [open $report a]
puts $stream "\nEndpoints under 0.5 ns of slack by unit: count, worst slack, sum of slack, worst endpoint"
foreach unit [lsort [dict keys $units]] {
    lassign [dict get $units $unit] count worst total worst_pin
    puts $stream [format "%-36s %6d %8.3f %10.3f  %s" $unit $count $worst $total $worst_pin]
}
puts $stream "\n$paths"
close $stream
puts "Wrote $report"
