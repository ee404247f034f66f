# Buffer tree procedures

# Give the centre of a pin in database units
proc pin_point {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Split points into groups of at most eight within a span, by halving along the longer side. A part gets its
# share of the groups, so that no group is left with fewer loads than it could take.
proc cluster {items size span_limit} {
    set count [llength $items]
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$count <= 1 || ($count <= $size && $span_x + $span_y <= $span_limit)} {
        return [list $items]
    }
    set groups [expr {max(2, ($count + $size - 1) / $size)}]
    set axis [expr {$span_x >= $span_y ? 1 : 2}]
    set sorted [lsort -integer -index $axis $items]
    set split [expr {max(1, round(double($count) * ($groups / 2) / $groups))}]
    concat [cluster [lrange $sorted 0 [expr {$split - 1}]] $size $span_limit] \
        [cluster [lrange $sorted $split end] $size $span_limit]
}

# Pick the smallest buffer for a group's estimated load: its pins, and 0.2 fF a micron over 1.2 times its half perimeter
proc buffer_for {group pin_cap} {
    set xs [lmap item $group {lindex $item 1}]
    set ys [lmap item $group {lindex $item 2}]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    set load [expr {[llength $group] * $pin_cap + 1.2 * $span * 0.0002}]
    foreach {limit master} {0.1 sg13g2_buf_1 0.2 sg13g2_buf_2 0.4 sg13g2_buf_4 1e9 sg13g2_buf_8} {
        if {$load < $limit && ($span <= 60 || $master ne "sg13g2_buf_1")} {
            return $master
        }
    }
}

# Give the output pin that drives a net, or NULL for a port or an undriven net
proc output_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

# Give the centre of a net's driver, a cell's output or a port, in database units
proc driver_point {net} {
    set driver [output_driver $net]
    if {$driver ne "NULL"} {
        return [pin_point $driver]
    }
    foreach bterm [$net getBTerms] {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    utl::error FLW 940 "Net [$net getName] has no driver to feed its tree from"
}

# Give the input capacitance of a cell's A pin in pF, the largest over the loaded corners
proc input_cap {master} {
    set cap 0.0
    foreach pin [get_lib_pins */$master/A] {
        set cap [expr {max($cap, [get_property $pin capacitance])}]
    }
    return $cap
}

# Pick the weakest of buf_4, buf_8 and buf_16 whose edge stays near 0.33 ns at the slow corner under a load in
# pF, and no weaker than buf_8 in a reset tree
proc upper_buffer_for {load} {
    global plan
    foreach {limit master} {0.2 sg13g2_buf_4 0.4 sg13g2_buf_8 1e9 sg13g2_buf_16} {
        if {$load < $limit && !($plan(reset) && $master eq "sg13g2_buf_4")} {
            return $master
        }
    }
}

# Collect the rows as boxes in database units
proc row_boxes {} {
    lmap row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}

# Move a point that lies off the rows, on a macro or in a wiring lane, to the nearest point of a row. The
# legalizer would otherwise carry the buffer out of a macro pair or a lane by up to 220 um.
proc onto_rows {x y rows} {
    set best [list $x $y]
    set best_cost -1
    foreach box $rows {
        lassign $box x1 y1 x2 y2
        set px [expr {max($x1, min($x2, $x))}]
        set py [expr {max($y1, min($y2, $y))}]
        set cost [expr {abs($px - $x) + abs($py - $y)}]
        if {$cost == 0} {
            return [list $x $y]
        }
        if {$best_cost < 0 || $cost < $best_cost} {
            set best [list $px $py]
            set best_cost $cost
        }
    }
    return $best
}

# Add a buffer with its centre at a point inside the core, and give it an output net
proc add_buffer {name master x y} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set buffer [odb::dbInst_create $block $master $name]
    [$buffer findITerm X] connect [odb::dbNet_create $block ${name}_net]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x - [$master getWidth] / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y - [$master getHeight] / 2))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Give the point at a distance along the horizontal, then the vertical leg from one point to another
proc point_along {from_x from_y to_x to_y along} {
    set dx [expr {$to_x - $from_x}]
    set dy [expr {$to_y - $from_y}]
    if {$along <= abs($dx)} {
        return [list [expr {$from_x + ($dx < 0 ? -$along : $along)}] $from_y]
    }
    list $to_x [expr {$from_y + ($dy < 0 ? -1 : 1) * ($along - abs($dx))}]
}

# Add a buffer at a point that drives some input pins, note it, and give its own input
proc drive {inputs master x y} {
    global plan
    set buffer [add_buffer $plan(prefix)_$plan(level)_[incr plan(index)] $master $x $y]
    lappend plan(buffers) [list $buffer $plan(level)]
    set output [[$buffer findITerm X] getNet]
    foreach iterm $inputs {
        $iterm disconnect
        $iterm connect $output
    }
    return [$buffer findITerm A]
}

# Reach an item from a point through repeaters a step apart, the first at a distance from the point, and give
# the input of that first repeater, or the item's own input when it lies closer
proc repeat_toward {item x y first} {
    global plan
    set db [ord::get_db]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign $item previous item_x item_y
    set distance [expr {abs($item_x - $x) + abs($item_y - $y)}]
    set stops {}
    for {set along $first} {$along < $distance} {set along [expr {$along + $plan(step)}]} {
        lappend stops $along
    }
    set far $distance
    foreach along [lreverse $stops] {
        set load [expr {($far - $along) / double($dbu) * 0.0002 + [input_cap [[[$previous getInst] getMaster] getName]]}]
        lassign [onto_rows {*}[point_along $x $y $item_x $item_y $along] $plan(rows)] px py
        set previous [drive [list $previous] [$db findMaster [upper_buffer_for $load]] $px $py]
        set far $along
    }
    return $previous
}

# Drive some upper items from a buffer at a point, each one more than half a span away through repeaters, and
# give the buffer's input. The load is its inputs and 0.2 fF a micron over 1.6 times the net's span.
proc drive_upper {items x y} {
    global plan
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set inputs [lmap item $items {repeat_toward $item $x $y [expr {$plan(reach) / 2}]}]
    set points [concat [list [list $x $y]] [lmap iterm $inputs {pin_point $iterm}]]
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    set load [expr {1.6 * $span * 0.0002}]
    foreach iterm $inputs {
        set load [expr {$load + [input_cap [[[$iterm getInst] getMaster] getName]]}]
    }
    drive $inputs [[ord::get_db] findMaster [upper_buffer_for $load]] $x $y
}

# Tell whether a net has pins both below and above a macro, within its width, so that its wire must run round
# the macro, which blocks every layer along y
proc crosses_macro {net} {
    set points [lmap iterm [$net getITerms] {pin_point $iterm}]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![$inst isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set below 0
        set above 0
        foreach point $points {
            lassign $point x y
            if {$x >= [$box xMin] && $x <= [$box xMax]} {
                set below [expr {$below || $y < [$box yMin]}]
                set above [expr {$above || $y > [$box yMax]}]
            }
        }
        if {$below && $above} {
            return 1
        }
    }
    return 0
}

# Build a tree of buffers under a net's driver, level by level from the loads up. A leaf takes at most eight
# pins within leaf_span um and stands at their centroid, and one over 60 um gets a stronger buffer, so that no
# weak driver holds a long reset or enable wire that switching neighbours could upset. An upper group takes at
# most eight buffers within 800 um, driven by a buf_4, buf_8 or buf_16 sized for its load. That buffer stands
# at the point of the group's box nearest the driver, so that no path from the driver doubles back, and it
# reaches the items more than half the span away through repeaters. A level whose items lie too far apart
# lets its groups grow until some pair up. The last items hang on a top buffer beside the driver. Every
# buffer and net is kept from repair, which would split the nets again and size the buffers down.
#
# A reset tree is held to shorter, stronger wires, as repair can no longer apply the router's noise estimate
# to the nets ahead of reset pins: its upper buffers are at least buf_8, and its repeaters stand a quarter
# span apart. Its upper nets that must run round a macro are left to repair, since the estimate flagged most
# of them whatever drove them.
proc plan_tree {net loads prefix leaf_span reset} {
    global plan
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]

    # Hold an upper group to 800 um. Its wire runs about 1.6 times its span, and the trunk to its far half
    # carries half of it, so at 2.1 ohm and 0.17 fF a micron the wire adds about 0.1 ns at the slow corner,
    # under half of what its buffer takes. Spans of 1,600 um added 0.4 to 0.9 ns in the placed estimate.
    set upper_span 800
    array set plan [list prefix $prefix level 0 index -1 buffers {} rows [row_boxes] reach [expr {$upper_span * $dbu}]]
    set plan(reset) $reset
    set plan(step) [expr {$plan(reach) / ($reset ? 4 : 2)}]
    lassign [driver_point $net] driver_x driver_y

    set items [lmap iterm $loads {list $iterm {*}[pin_point $iterm]}]
    while {$plan(level) == 0 || [llength $items] > 8} {
        set plan(index) -1
        if {$plan(level) == 0} {
            set groups [cluster $items 8 [expr {$leaf_span * $dbu}]]
        } else {
            set limit $plan(reach)
            set groups [cluster $items 8 $limit]

            # Let the groups grow until some items pair up
            while {[llength $groups] == [llength $items]} {
                set limit [expr {$limit + $plan(reach)}]
                set groups [cluster $items 8 $limit]
            }
        }

        set next {}
        foreach group $groups {
            set xs [lmap item $group {lindex $item 1}]
            set ys [lmap item $group {lindex $item 2}]
            if {$plan(level) == 0} {
                set x [expr {[tcl::mathop::+ {*}$xs] / [llength $group]}]
                set y [expr {[tcl::mathop::+ {*}$ys] / [llength $group]}]
                set master [[ord::get_db] findMaster [buffer_for $group 0.005]]
                set input [drive [lmap item $group {lindex $item 0}] $master $x $y]
            } elseif {[llength $group] == 1} {

                # Pass a lone item up unbuffered
                lappend next [lindex $group 0]
                continue
            } else {
                lassign [onto_rows [expr {max([tcl::mathfunc::min {*}$xs], min([tcl::mathfunc::max {*}$xs], $driver_x))}] \
                    [expr {max([tcl::mathfunc::min {*}$ys], min([tcl::mathfunc::max {*}$ys], $driver_y))}] $plan(rows)] x y
                set input [drive_upper $group $x $y]
            }
            $input connect $net
            lappend next [list $input {*}[pin_point $input]]
        }
        set items $next
        incr plan(level)
    }

    # Hang the last items on a top buffer beside the driver
    set plan(index) -1
    lassign [onto_rows $driver_x $driver_y $plan(rows)] x y
    [drive_upper $items $x $y] connect $net

    # Keep the new buffers and their nets
    set released 0
    foreach entry $plan(buffers) {
        lassign $entry inst level
        set output [[$inst findITerm X] getNet]
        $inst setDoNotTouch 1
        if {$reset && $level > 0 && [crosses_macro $output]} {
            incr released
        } else {
            $output setDoNotTouch 1
        }
    }
    puts [format "Planned tree %s: %d loads, %d buffers on %d levels, %d nets round macros left to repair" \
        [$net getName] [llength $loads] [llength $plan(buffers)] [expr {$plan(level) + 1}] $released]
}

# Plan a tree for the scan enable and reset pins of each net that has more of them than the fanout limit,
# but those of the list given. Other loads stay on the net. Pins of spare flops may lie farther apart, as a
# spare serves no function yet.
proc plan_trees {prefix {left_out {}}} {
    set skipped [dict create]
    foreach iterm $left_out {
        dict set skipped [$iterm getId] 1
    }
    set planned 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        set loads [lmap iterm [loads_of $net] {
            expr {[[$iterm getMTerm] getName] in {SCE RESET_B} && ![dict exists $skipped [$iterm getId]] ? $iterm : [continue]}
        }]
        if {[llength $loads] <= 8} {
            continue
        }
        set spares [llength [lmap iterm $loads {expr {[regexp {^spare_} [[$iterm getInst] getName]] ? 1 : [continue]}}]]
        set resets [llength [lmap iterm $loads {expr {[[$iterm getMTerm] getName] eq "RESET_B" ? 1 : [continue]}}]]
        plan_tree $net $loads ${prefix}_$planned [expr {$spares == [llength $loads] ? 250 : 100}] [expr {$resets > 0}]
        incr planned
    }
    return $planned
}

# Take the planned trees out again, each leaf's pins back onto the net above the tree, with the repeaters that
# repair put on its released nets
proc unplan_trees {} {
    set block [ord::get_db_block]
    set trees [dict create]
    foreach inst [$block getInsts] {
        if {[regexp {^tree_(\d+)_(\d+)_\d+$} [$inst getName] -> tree level]} {
            dict lappend trees $tree [list $level $inst]
        }
    }
    set removed 0
    dict for {tree members} $trees {

        # Gather the tree's buffers and the repeaters below them
        set inside [dict create]
        set nets {}
        foreach member $members {
            dict set inside [[lindex $member 1] getName] 1
            lappend nets [[output_of [lindex $member 1]] getNet]
        }
        set extra {}
        while {[llength $nets]} {
            set next {}
            foreach net $nets {
                foreach iterm [loads_of $net] {
                    set inst [$iterm getInst]
                    if {![dict exists $inside [$inst getName]] && [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
                        dict set inside [$inst getName] 1
                        lappend extra $inst
                        lappend next [[output_of $inst] getNet]
                    }
                }
            }
            set nets $next
        }

        # Find the net that feeds the tree from outside
        set root [[[lindex $members 0 1] findITerm A] getNet]
        while {[set driver [output_driver $root]] ne "NULL" && [dict exists $inside [[$driver getInst] getName]]} {
            set root [[[$driver getInst] findITerm A] getNet]
        }

        set insts [concat [lmap member $members {lindex $member 1}] $extra]
        foreach inst $insts {
            $inst setDoNotTouch 0
            [[output_of $inst] getNet] setDoNotTouch 0
        }
        foreach member $members {
            lassign $member level inst
            if {$level == 0} {
                foreach iterm [loads_of [[output_of $inst] getNet]] {
                    $iterm disconnect
                    $iterm connect $root
                }
            }
        }
        foreach inst $insts {
            set output [[output_of $inst] getNet]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            incr removed
        }
    }
    puts "Planned trees: $removed buffers taken out for a new plan"
}
