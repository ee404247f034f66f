# Macro columns

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set half_width [expr {[[$block getDieArea] dx] / 2.0 / $dbu}]
set row_height 3.78
set halo 10.0

# Find the eight SRAMs by master and instance path
set window_master RM_IHPSG13_1P_512x64_c2_bm_bist
set context_master RM_IHPSG13_1P_256x64_c2_bm_bist
set slots {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[$inst isBlock] == 0} {
        continue
    }
    if {$master eq $window_master && [regexp {^u_port([01])[./]u_tx_sequencer[./]u_window[./]u_sram_(upper|lower)([./]|$)} $name -> port part]} {
        dict set slots $port $part $inst
    } elseif {$master eq $context_master && [regexp {^u_port([01])[./]u_context[./]u_sram_(high|low)([./]|$)} $name -> port part]} {
        dict set slots $port $part $inst
    } else {
        utl::error FLW 901 "Macro $name ($master) has no place in the floorplan"
    }
}
foreach port {0 1} {
    foreach part {upper lower high low} {
        if {![dict exists $slots $port $part]} {
            utl::error FLW 902 "No macro found for port $port, part $part"
        }
    }
}

# Stack each column down from the north edge, the window pair across its channel and then the context pair across its own
set window_height [expr {[[[dict get $slots 0 upper] getMaster] getHeight] / double($dbu)}]
set context_height [expr {[[[dict get $slots 0 high] getMaster] getHeight] / double($dbu)}]
set window_channel 100.0
set context_channel 160.0
set stack {}
set top $core_top
foreach {part orient height gap} [list \
        upper R0 $window_height $window_channel \
        lower MX $window_height [expr {2 * $halo}] \
        high R0 $context_height $context_channel \
        low MX $context_height 0.0] {
    set rows [expr {round(($top - $height - $core_bottom) / $row_height)}]
    set y [expr {$core_bottom + $rows * $row_height}]
    lappend stack $part $orient $y
    set top [expr {$y - $gap}]
}

# Place port 1 as port 0, shifted east by half the die
foreach port {0 1} {
    set x [expr {$core_left + $port * $half_width}]
    foreach {part orient y} $stack {
        set inst [dict get $slots $port $part]
        $inst setOrient $orient
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus FIRM
        set margin [expr {round($halo * $dbu)}]
        if {[$inst getHalo] eq "NULL"} {
            odb::dbBox_create $inst $margin $margin $margin $margin
        }
        set box [$inst getBBox]
        puts [format "Placed %s %s at (%.2f, %.2f) to (%.2f, %.2f)" [$inst getName] $orient \
            [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
}
