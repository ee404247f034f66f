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

# Build a tree of buffers of at most eight loads each under a net's driver, level by level from the loads
# up, each buffer at the centre of its group. Leaf groups span at most leaf_span um, and one over 60 um gets a
# stronger buffer, so that no weak driver holds a long reset or enable wire that switching neighbours could
# upset. The whole tree is kept from timing-driven placement and repair, which would split its nets again;
# release_trees frees all but the leaves once the cells have their places. Leaf nets are kept from repair, which would split them again.
proc plan_tree {net loads prefix leaf_span} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set items [lmap iterm $loads {list $iterm {*}[pin_point $iterm]}]
    set dbu [$block getDbUnitsPerMicron]
    set level 0
    set buffers 0
    set kept {}
    while {[llength $items] > 8} {
        set next {}
        set index 0
        set span_limit [expr {$level == 0 ? $leaf_span * $dbu : 1e12}]
        foreach group [cluster $items 8 $span_limit] {
            set pin_cap [expr {$level == 0 ? 0.005 : 0.004}]
            set master [$db findMaster [buffer_for $group $pin_cap]]
            set buffer [odb::dbInst_create $block $master ${prefix}_${level}_$index]
            set output [odb::dbNet_create $block ${prefix}_${level}_${index}_net]
            [$buffer findITerm X] connect $output
            set sum_x 0
            set sum_y 0
            foreach item $group {
                lassign $item iterm x y
                $iterm disconnect
                $iterm connect $output
                incr sum_x $x
                incr sum_y $y
            }
            set x [expr {$sum_x / [llength $group] - [$master getWidth] / 2}]
            set y [expr {$sum_y / [llength $group] - [$master getHeight] / 2}]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            [$buffer findITerm A] connect $net
            lappend kept $buffer $output
            lappend next [list [$buffer findITerm A] [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]
            incr index
            incr buffers
        }
        set items $next
        incr level
    }
    foreach object $kept {
        $object setDoNotTouch 1
    }
    puts [format "Planned tree %s: %d loads, %d buffers on %d levels" [$net getName] [llength $loads] $buffers $level]
}

# Plan a tree for the scan enable and reset pins of each net that has more of them than the fanout limit.
# Other loads stay on the net. Pins of spare flops may lie farther apart, as a spare serves no function yet.
proc plan_trees {prefix} {
    set planned 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        set loads [lmap iterm [loads_of $net] {
            expr {[[$iterm getMTerm] getName] in {SCE RESET_B} ? $iterm : [continue]}
        }]
        if {[llength $loads] <= 8} {
            continue
        }
        set spares [llength [lmap iterm $loads {expr {[regexp {^spare_} [[$iterm getInst] getName]] ? 1 : [continue]}}]]
        plan_tree $net $loads ${prefix}_$planned [expr {$spares == [llength $loads] ? 250 : 100}]
        incr planned
    }
    return $planned
}

# Let repair size the upper levels of the planned trees, and keep their leaves
proc release_trees {} {
    set released 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^(spare_)?tree_\d+_(\d+)_\d+$} [$inst getName] -> spare level] && $level > 0} {
            $inst setDoNotTouch 0
            [[output_of $inst] getNet] setDoNotTouch 0
            incr released
        }
    }
    puts "Planned trees: $released upper buffers released to repair"
}

# Take the planned trees out again, each leaf's pins back onto the net above the tree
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
        set top [tcl::mathfunc::max {*}[lmap member $members {lindex $member 0}]]
        set root [[[lindex [lsearch -inline -index 0 -integer $members $top] 1] findITerm A] getNet]
        foreach member $members {
            lassign $member level inst
            set output [[output_of $inst] getNet]
            $inst setDoNotTouch 0
            $output setDoNotTouch 0
            if {$level == 0} {
                foreach iterm [loads_of $output] {
                    $iterm disconnect
                    $iterm connect $root
                }
            }
        }
        foreach member $members {
            set inst [lindex $member 1]
            set output [[output_of $inst] getNet]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            incr removed
        }
    }
    puts "Planned trees: $removed buffers taken out for a new plan"
}
