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
set context_channel 200.0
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

# Place port 1 as port 0, shifted east by half the die. Each column stands a lane of 105 sites east of its
# half's edge, so that the west end of port 0's context channel opens onto routing room as port 1's does.
# Against the die edge only the 10 um margin was left there, for the nets that turn south to the classifier.
set lane [expr {105 * 0.48}]
foreach port {0 1} {
    set x [expr {$core_left + $port * $half_width + $lane}]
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

# Cut the rows out of each lane, from below the lower context macro's halo up to the north edge, so that the
# lane carries wires alone and needs no tracks for pins
foreach port {0 1} {
    set column_x [expr {round(($core_left + $port * $half_width + $lane) * $dbu)}]
    set lane_left [expr {$column_x - round($lane * $dbu)}]
    set lane_bottom [expr {[[[dict get $slots $port low] getBBox] yMin] - round($halo * $dbu)}]
    set cut 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] < $lane_bottom || [$box xMax] <= $lane_left || [$box xMin] >= $column_x} {
            continue
        }
        set site [$row getSite]
        set site_width [$site getWidth]
        lassign [$row getOrigin] x y
        set pieces [list $x [expr {($lane_left - $x) / $site_width}] $column_x [expr {([$box xMax] - $column_x) / $site_width}]]
        foreach {start sites} $pieces suffix {west east} {
            if {$sites > 0} {
                odb::dbRow_create $block [$row getName]_$suffix $site $start $y [$row getOrient] [$row getDirection] \
                    $sites [$row getSpacing]
            }
        }
        odb::dbRow_destroy $row
        incr cut
    }
    puts [format "Lane of port %d: rows cut from x %.2f to %.2f in %d rows" $port \
        [expr {$lane_left / double($dbu)}] [expr {$column_x / double($dbu)}] $cut]
}

# Cap the cell density in each context channel, lowest over the 80 um at either end and in the strip beside
# the east end, down past the lower context macro. Every net between the channel and the rest of the block
# leaves through those ends and turns there, as the macros block Metal1 to Metal4, so the ends keep their
# tracks for that traffic rather than for the pins of more cells. The placer fills the share of the area
# that a cap leaves at its own target density.
set mouth 80.0
foreach port {0 1} {
    set high [[dict get $slots $port high] getBBox]
    set low [[dict get $slots $port low] getBBox]
    set left [expr {[$high xMin] / double($dbu)}]
    set right [expr {[$high xMax] / double($dbu)}]
    set bottom [expr {[$low yMax] / double($dbu) + $halo}]
    set top [expr {[$high yMin] / double($dbu) - $halo}]
    set below [expr {[$low yMin] / double($dbu) - $mouth}]
    foreach {x1 y1 x2 y2 density} [list \
            $left $bottom [expr {$left + $mouth}] $top 55.0 \
            [expr {$left + $mouth}] $bottom [expr {$right - $mouth}] $top 75.0 \
            [expr {$right - $mouth}] $bottom $right $top 55.0 \
            $right $below [expr {$right + $mouth}] $top 55.0] {
        set blockage [odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
            [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
        $blockage setMaxDensity $density
    }
    puts [format "Context channel of port %d: (%.2f, %.2f) to (%.2f, %.2f), 75%% of it open to cells, 55%% at its ends" \
        $port $left $bottom $right $top]
}
