# Port timing of the block or of its model

# Read one corner's libraries, the design and its parasitics
foreach lib $::env(PORT_TIMING_LIBS) {
    read_liberty $lib
}
read_verilog $::env(PORT_TIMING_NETLIST)
link_design $::env(PORT_TIMING_TOP)
if {$::env(PORT_TIMING_SPEF) ne ""} {
    read_spef $::env(PORT_TIMING_SPEF)
}

# Read the constraints with the port delays at 0 against each port's own clock
read_sdc $::env(PORT_TIMING_SDC)
source $::env(PORT_TIMING_DELAYS)
report_parasitic_annotation

# Return the worst path end of one kind, or nothing where no path is timed
proc worst_path {args} {
    set worst ""
    foreach path [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    return $worst
}

# Write each input's setup and hold margin with the mode's derates, which the model keeps in its checks
set out [open $::env(PORT_TIMING_OUT) w]
foreach port [get_ports -filter "direction == input"] {
    if {![dict exists $::port_clock [get_full_name $port]]} {
        continue
    }
    foreach edge {rise fall} {
        set path [worst_path -${edge}_from $port -path_delay max]
        if {$path ne ""} {
            set period [get_property [get_property $path endpoint_clock] period]
            puts $out [format "%s\tsetup\t%s\t%.5f" [get_full_name $port] $edge [expr {$period - [get_property $path slack]}]]
        }
        set path [worst_path -${edge}_from $port -path_delay min]
        if {$path ne ""} {
            puts $out [format "%s\thold\t%s\t%.5f" [get_full_name $port] $edge [expr {-[get_property $path slack]}]]
        }
    }
}

# Write each output's clock-to-output time without derates. The model leaves them out of its delays,
# because the chip's own derate applies to them there.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
foreach port [get_ports -filter "direction == output"] {
    if {![dict exists $::port_clock [get_full_name $port]]} {
        continue
    }
    foreach edge {rise fall} {
        foreach {side label} {max late_output min early_output} {
            set path [worst_path -${edge}_to $port -path_delay $side]
            if {$path ne ""} {
                puts $out [format "%s\t%s\t%s\t%.5f" [get_full_name $port] $label $edge [get_property [lindex [get_property $path points] end] arrival]]
            }
        }
    }
}
close $out
puts "port timing: wrote $::env(PORT_TIMING_OUT)"
