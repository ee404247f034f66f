# SRAM clocks and timing repair on the clock tree

set block [ord::get_db_block]

# Time the built tree, and read the constraints again so that the port budgets follow its mean arrival
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

proc clock_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] || [$iterm getIoType] eq "INPUT"} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return "NULL"
}

proc clock_arrival {iterm} {
    get_property [get_pins [$iterm getName]] arrival_max_rise
}

# Find the earliest clock of the registers that capture an SRAM's read data
proc earliest_capture {macro} {
    set earliest 1e9
    foreach iterm [$macro getITerms] {
        if {![regexp {^A_DOUT} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            if {[[$load getMTerm] getName] eq "D"} {
                set earliest [expr {min($earliest, [clock_arrival [[$load getInst] findITerm CLK]])}]
            }
        }
    }
    return $earliest
}

# Clock every SRAM at least 50 ps ahead of its earliest capture register. The tree balances a macro like any
# register, which leaves it up to 70 ps behind some of them. Its pin moves up the tree, one buffer at a time,
# as far as the fanout limit of 8 allows, and a buffer left without loads goes.
set margin 0.05
set macros {}
foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
        lappend macros $inst
    }
}
foreach macro $macros {
    set pin [$macro findITerm A_CLK]
    set target [expr {[earliest_capture $macro] - $margin}]
    set steps 0
    while {[clock_arrival $pin] > $target} {
        set net [$pin getNet]
        set driver [clock_driver $net]
        if {$driver eq "NULL" || [$driver findITerm A] eq "NULL"} {
            break
        }
        set parent [[$driver findITerm A] getNet]
        set loads [clock_loads $net]
        set fanout [llength [clock_loads $parent]]
        if {[llength $loads] == 1} {
            incr fanout -1
        }
        if {$fanout + 1 > 8} {
            break
        }
        $pin disconnect
        $pin connect $parent
        if {[llength $loads] == 1} {
            [$driver findITerm A] disconnect
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
        }
        estimate_parasitics -placement
        incr steps
    }
    set late [expr {[clock_arrival $pin] - $target - $margin}]
    puts [format "SRAM clock %s: %d buffers ahead, %.3f ns against its earliest capture register" \
        [$macro getName] $steps $late]
    if {$late > 0} {
        utl::warn FLW 960 "[$macro getName] is clocked after one of its capture registers"
    }
}

# Repair setup and hold on the propagated clocks, then size down what the slack allows
repair_timing_helper
repair_timing -recover_power 100
detailed_placement
check_placement -verbose

# Report the tree
report_clock_skew
report_clock_min_period
