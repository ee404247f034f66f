# Scan enable timing in shift mode

# Corner and inputs come from the environment: CORNER (slow or fast), LAYOUT_DEF, SPEF, SDC, REPORT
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
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Setup at the slow corner, hold at the fast one
set check [expr {$corner eq "slow" ? "max" : "min"}]
set check_name [expr {$check eq "max" ? "setup" : "hold"}]

# Collect every pin that scan_en reaches through its tree of buffers, inverters and delay cells: scan flop
# enables and clock gate test pins
proc plain_name {name} {
    string map {\\ {}} $name
}
set reached [dict create]
set nets [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set inputs 0
        foreach other [$inst getITerms] {
            if {[$other isInputSignal]} {
                incr inputs
            }
        }
        if {$inputs == 1 && [$inst findITerm CLK] eq "NULL"} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        } else {
            dict set reached [plain_name "[$inst getName]/[[$iterm getMTerm] getName]"] 1
        }
    }
}
puts "scan enable: scan_en reaches [dict size $reached] pins"

# Take the worst checked path from scan_en to each endpoint
set ends [find_timing_paths -from [get_ports scan_en] -path_delay $check -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
set timed [dict create]
foreach end $ends {
    if {[$end is_unconstrained]} {
        continue
    }
    set name [plain_name [get_full_name [$end pin]]]
    set clock [get_name [$end target_clk]]
    set slack [$end slack]
    if {![dict exists $timed $name] || $slack < [lindex [dict get $timed $name] 0]} {
        dict set timed $name [list $slack $clock]
    }
}

# Sum up by capture clock, and list every endpoint without a check or with negative slack
set faults {}
set worst [dict create]
set count [dict create]
dict for {name value} $reached {
    if {![dict exists $timed $name]} {
        lappend faults "$name has no $check_name check from scan_en"
        continue
    }
    lassign [dict get $timed $name] slack clock
    dict incr count $clock
    if {![dict exists $worst $clock] || $slack < [lindex [dict get $worst $clock] 0]} {
        dict set worst $clock [list $slack $name]
    }
    if {$slack < 0.0} {
        lappend faults [format "%s misses %s by %.3f ns" $name $check_name [expr {-$slack}]]
    }
}

set stream [open $::env(REPORT) w]
puts $stream "Scan enable $check_name at the $cell_corner($corner) corner, shift mode"
puts $stream "scan_en reaches [dict size $reached] endpoints, [dict size $timed] with a $check_name check"
dict for {clock value} $worst {
    lassign $value slack name
    set line [format "%-9s %6d endpoints, worst %s slack %.3f ns at %s" $clock [dict get $count $clock] $check_name \
        [sta::time_sta_ui $slack] $name]
    puts $stream $line
    puts "scan enable: $line"
}
foreach fault $faults {
    puts $stream "FAULT $fault"
}
close $stream

# Fail on any endpoint left untimed or short of time
if {[llength $faults]} {
    foreach fault [lrange $faults 0 9] {
        puts "scan enable: $fault"
    }
    puts "scan enable: FAIL, [llength $faults] faults in $::env(REPORT)"
    exit 1
}
if {![dict size $reached]} {
    puts "scan enable: FAIL, scan_en reaches no endpoint"
    exit 1
}
puts "scan enable: pass, every endpoint of scan_en has a $check_name check with positive slack"
