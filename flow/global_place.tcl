# Spare groups and scan chains

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set scan_enable [[$block findBTerm scan_en] getNet]

# Drop the density caps of the context channels once global placement has spread the cells, since the
# legalizer takes a capped area for a hard blockage and would empty the channels
set capped 0
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
        incr capped
    }
}
puts "Density caps released: $capped"

# Name the clock port that drives a pin, through clock gates and buffers
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [[lindex $ports 0] getName]
        }
        set next "NULL"
        foreach candidate [$net getITerms] {
            if {![$candidate isOutputSignal]} {
                continue
            }
            set driver [$candidate getInst]
            foreach pin {CLK A} {
                set input [$driver findITerm $pin]
                if {$input ne "NULL"} {
                    set next [$input getNet]
                    break
                }
            }
        }
        set net $next
    }
    return ""
}

# Give the centre of an instance in microns
proc centre {inst} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Collect the macros with their halos as keep-outs
set keepouts {}
foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
        set box [$inst getBBox]
        lappend keepouts [list [expr {[$box xMin] / double($dbu) - 15}] [expr {[$box yMin] / double($dbu) - 15}] \
            [expr {[$box xMax] / double($dbu) + 15}] [expr {[$box yMax] / double($dbu) + 15}]]
    }
}

# Tell whether a point lies in a keep-out
proc kept_out {x y keepouts} {
    foreach box $keepouts {
        lassign $box x1 y1 x2 y2
        if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
            return 1
        }
    }
    return 0
}

# Seed spare groups on a 100 um grid outside the macros. A group is a strip of cells in one row, so near the
# core's east and west edges its centre is kept half a strip inside them, where the cells will stand.
set grid 100.0
set reach 80.0
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set gate_masters {sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_mux2_1 sg13g2_xor2_1 sg13g2_inv_1 sg13g2_buf_1}
set half_strip 0.0
foreach master [concat $gate_masters {sg13g2_tielo sg13g2_tielo sg13g2_tielo sg13g2_tiehi sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_1}] {
    set half_strip [expr {$half_strip + [[$db findMaster $master] getWidth] / 2.0 / $dbu}]
}
proc strip_centre {x left right half} {
    expr {max($left + $half, min($right - $half, $x))}
}
set groups {}
for {set x [expr {$core_left + $grid / 2}]} {$x < $core_right} {set x [expr {$x + $grid}]} {
    for {set y [expr {$core_bottom + $grid / 2}]} {$y < $core_top} {set y [expr {$y + $grid}]} {
        if {![kept_out $x $y $keepouts]} {
            lappend groups [list [strip_centre $x $core_left $core_right $half_strip] $y]
        }
    }
}

# Add a group wherever a row point is still beyond reach, checking only nearby grid squares. Points are
# taken every 10 um and at each row's end, and held to 5 um less than the reach, as legalization moves a
# group's cells by a few microns.
proc bucket_key {x y grid} {
    list [expr {int(floor($x / $grid))}] [expr {int(floor($y / $grid))}]
}
set buckets {}
foreach group $groups {
    dict lappend buckets [bucket_key {*}$group $grid] $group
}
set added 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set points {}
    for {set x [expr {[$box xMin] / double($dbu)}]} {$x < [$box xMax] / double($dbu)} {set x [expr {$x + 10.0}]} {
        lappend points $x
    }
    lappend points [expr {[$box xMax] / double($dbu)}]
    foreach x $points {
        lassign [bucket_key $x $y $grid] i j
        set covered 0
        foreach di {-1 0 1} {
            foreach dj {-1 0 1} {
                set key [list [expr {$i + $di}] [expr {$j + $dj}]]
                if {![dict exists $buckets $key]} {
                    continue
                }
                foreach group [dict get $buckets $key] {
                    lassign $group gx gy
                    if {hypot($gx - $x, $gy - $y) <= $reach - 5.0} {
                        set covered 1
                        break
                    }
                }
            }
        }
        if {!$covered} {
            set centre [list [strip_centre $x $core_left $core_right $half_strip] $y]
            lappend groups $centre
            dict lappend buckets [list $i $j] $centre
            incr added
        }
    }
}
puts "Spare groups: [expr {[llength $groups] - $added}] on the grid, $added to reach every row"

# Add eight groups along the middle of each context channel for the respin's accept logic, clear of the
# channel's ends, which carry its traffic to the rest of the block
set extra 0
foreach port {0 1} {
    set high ""
    set low ""
    foreach inst [$block getInsts] {
        if {![$inst isBlock]} {
            continue
        }
        if {[regexp "^u_port${port}\[./\]u_context\[./\]u_sram_high" [$inst getName]]} {
            set high [$inst getBBox]
        } elseif {[regexp "^u_port${port}\[./\]u_context\[./\]u_sram_low" [$inst getName]]} {
            set low [$inst getBBox]
        }
    }
    if {$high eq "" || $low eq ""} {
        utl::error FLW 938 "No context macros found for port $port"
    }
    set y [expr {([$high yMin] + [$low yMax]) / 2.0 / $dbu}]
    set first [expr {[$high xMin] / double($dbu) + 110.0}]
    set step [expr {([$high xMax] / double($dbu) - 110.0 - $first) / 7.0}]
    for {set i 0} {$i < 8} {incr i} {
        lappend groups [list [expr {$first + $i * $step}] $y]
        incr extra
    }
}
puts "Spare groups: $extra more in the context channels"

# Find the ring node's place from its flops, so that groups beside it get a ring_clk flop
set ring_x 0.0
set ring_y 0.0
set ring_count 0
foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_sdfrbpq} [[$inst getMaster] getName]] && [clock_root [$inst findITerm CLK]] eq "ring_clk"} {
        lassign [centre $inst] x y
        set ring_x [expr {$ring_x + $x}]
        set ring_y [expr {$ring_y + $y}]
        incr ring_count
    }
}
if {$ring_count == 0} {
    utl::error FLW 931 "No flop is clocked by ring_clk"
}
set ring_x [expr {$ring_x / $ring_count}]
set ring_y [expr {$ring_y / $ring_count}]
set nearest_ring_group 0
set nearest_distance 1e9
set index 0
foreach group $groups {
    set distance [expr {hypot([lindex $group 0] - $ring_x, [lindex $group 1] - $ring_y)}]
    if {$distance < $nearest_distance} {
        set nearest_distance $distance
        set nearest_ring_group $index
    }
    incr index
}

# Build each group in one row: two clk flops, ten gates, and tie cells for their inputs. Each tie-low cell
# holds at most eight inputs, the kit's fanout limit, since repair would otherwise buffer the free flop inputs
# off a longer net, and the respin would then cut a spare input out of a buffer tree.
set tie_fanout 8
set clk_net [[$block findBTerm clk] getNet]
set ring_clk_net [[$block findBTerm ring_clk] getNet]
set row_height 3.78
set spare_cells 0
set index 0
foreach group $groups {
    lassign $group gx gy
    set prefix spare_$index
    set flops [list clk clk]
    if {$index == $nearest_ring_group || hypot($gx - $ring_x, $gy - $ring_y) < 120.0} {
        lappend flops ring_clk
    }
    set members {}
    set gates {}
    set tied_low {}
    set count 0
    foreach master $gate_masters {
        set gate [odb::dbInst_create $block [$db findMaster $master] ${prefix}_gate_$count]
        foreach iterm [$gate getITerms] {
            if {[$iterm isInputSignal]} {
                lappend tied_low $iterm
            }
        }
        lappend members $gate
        lappend gates $gate
        incr count
    }
    set tie_high [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] ${prefix}_tie_high]
    set high [odb::dbNet_create $block ${prefix}_high]
    [$tie_high findITerm L_HI] connect $high
    $tie_high setDoNotTouch 1
    lappend members $tie_high
    set count 0
    foreach clock $flops {
        set flop [odb::dbInst_create $block [$db findMaster sg13g2_sdfrbpq_1] ${prefix}_flop_$count]
        lappend tied_low [$flop findITerm D]
        [$flop findITerm RESET_B] connect $high
        [$flop findITerm SCE] connect $scan_enable
        [$flop findITerm CLK] connect [expr {$clock eq "clk" ? $clk_net : $ring_clk_net}]
        lappend members $flop
        incr count
    }

    # Tie the low inputs in runs of at most eight, gates first and then the flops
    for {set first 0; set count 0} {$first < [llength $tied_low]} {incr first $tie_fanout; incr count} {
        set tie_low [odb::dbInst_create $block [$db findMaster sg13g2_tielo] ${prefix}_tie_low_$count]
        set low [odb::dbNet_create $block ${prefix}_low_$count]
        [$tie_low findITerm L_LO] connect $low
        foreach iterm [lrange $tied_low $first [expr {$first + $tie_fanout - 1}]] {
            $iterm connect $low
        }
        $tie_low setDoNotTouch 1

        # Stand the tie cell just ahead of its first load in the strip
        set position [lsearch -exact $members [[lindex $tied_low $first] getInst]]
        set members [linsert $members $position $tie_low]
    }
    foreach gate $gates {
        $gate setDoNotTouch 1
    }

    # Line the members up on the row nearest the grid point, for the legalizer to settle
    set width 0
    foreach member $members {
        incr width [[$member getMaster] getWidth]
    }
    set rows [expr {round(($gy - $core_bottom) / $row_height)}]
    set y [expr {round(($core_bottom + $rows * $row_height) * $dbu)}]
    set x [expr {max([$core xMin], min([$core xMax] - $width, round($gx * $dbu - $width / 2.0)))}]
    foreach member $members {
        $member setLocation $x $y
        $member setPlacementStatus PLACED
        incr x [[$member getMaster] getWidth]
        incr spare_cells
    }
    incr index
}
puts "Spare groups: $index groups of $spare_cells cells"

# Sort the scan flops by clock
set clk_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_sdfrbpq} [[$inst getMaster] getName]]} {
        continue
    }
    set root [clock_root [$inst findITerm CLK]]
    if {$root eq "clk"} {
        lappend clk_flops $inst
    } elseif {$root eq "ring_clk"} {
        lappend ring_flops $inst
    } else {
        utl::error FLW 932 "Scan flop [$inst getName] has no clock port ($root)"
    }
}

# Order flops outward from a point in 40 um rings, sweeping each ring across and back
proc outward {flops origin_x origin_y} {
    set keyed {}
    foreach flop $flops {
        lassign [centre $flop] x y
        set ring [expr {int(floor(hypot($x - $origin_x, $y - $origin_y) / 40.0))}]
        set angle [expr {atan2($y - $origin_y, $x - $origin_x)}]
        set across [expr {$ring % 2 ? -$angle : $angle}]
        lappend keyed [list [format %06d $ring] $across $flop]
    }
    set sorted [lsort -index 0 [lsort -real -index 1 $keyed]]
    lmap entry $sorted {lindex $entry 2}
}

# Split flops by their bearing from a point into sectors of equal count, two for each chain. A chain runs
# out through its first sector and back through its second, so that both its ends lie near the point.
proc out_and_back {flops chains origin_x origin_y} {
    set by_bearing {}
    foreach flop $flops {
        lassign [centre $flop] x y
        lappend by_bearing [list [expr {atan2($y - $origin_y, $x - $origin_x)}] $flop]
    }
    set by_bearing [lmap entry [lsort -real -index 0 $by_bearing] {lindex $entry 1}]
    set total [llength $by_bearing]
    set sectors [expr {2 * $chains}]
    set ordered {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {2 * $chain * $total / $sectors}]
        set middle [expr {(2 * $chain + 1) * $total / $sectors}]
        set last [expr {(2 * $chain + 2) * $total / $sectors}]
        set out [outward [lrange $by_bearing $first [expr {$middle - 1}]] $origin_x $origin_y]
        set back [lreverse [outward [lrange $by_bearing $middle [expr {$last - 1}]] $origin_x $origin_y]]
        lappend ordered [concat $out $back]
    }
    return $ordered
}

# Start and end the seven clk chains at the scan pins
set pin_box [[lindex [[$block findBTerm "scan_in\[0\]"] getBPins] 0] getBBox]
set origin_x [expr {[$pin_box xMax] / double($dbu)}]
set origin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
set chains [out_and_back $clk_flops 7 $origin_x $origin_y]

# Run the ring chain out through every second ring_clk flop by distance from the pins and back through the
# others, as those flops lie in a few scattered clusters that no sector split would pair up
set out {}
set back {}
foreach {near next} [outward $ring_flops $origin_x $origin_y] {
    lappend out $near
    if {$next ne ""} {
        lappend back $next
    }
}
lappend chains [concat $out [lreverse $back]]

# Stitch each chain from a buffered scan_in to a buffered scan_out
set buffer_master [$db findMaster sg13g2_buf_1]
set chain 0
foreach flops $chains {
    if {![llength $flops]} {
        utl::error FLW 933 "Scan chain $chain is empty"
    }

    # Move a synchronizer's first stage off the end, as its output may be metastable
    set end [expr {[llength $flops] - 1}]
    for {set i $end} {$i >= 0 && [regexp {sync_stage1} [[lindex $flops $i] getName]]} {incr i -1} {}
    if {$i < 0} {
        utl::error FLW 934 "Scan chain $chain holds only synchronizer first stages"
    }
    if {$i != $end} {
        set flop [lindex $flops $i]
        set flops [concat [lreplace $flops $i $i] [list $flop]]
    }

    set input [$block findBTerm "scan_in\[$chain\]"]
    set output [$block findBTerm "scan_out\[$chain\]"]
    set input_net [$input getNet]
    set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
    [$buffer findITerm A] connect $input_net
    set previous [odb::dbNet_create $block scan_in_buffered_$chain]
    [$buffer findITerm X] connect $previous
    lassign [centre [lindex $flops 0]] x y
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED

    # Keep the port buffer, which repair would otherwise take out for area, as sign-off wants one at every port
    $buffer setDoNotTouch 1

    foreach flop $flops {
        [$flop findITerm SCD] connect $previous
        set q [$flop findITerm Q]
        if {[$q getNet] eq "NULL"} {
            $q connect [odb::dbNet_create $block [$flop getName]_scan_q]
        }
        set previous [$q getNet]
    }

    # Drive scan_out from the chain's last flop in place of the RTL's tie, through the port buffer if placement added one
    set output_net [$output getNet]
    set driver "NULL"
    foreach iterm [$output_net getITerms] {
        if {![$iterm isOutputSignal]} {
            utl::error FLW 936 "scan_out\[$chain\] is read by [[$iterm getInst] getName] inside the block"
        }
        set driver [$iterm getInst]
    }
    set driver_master [expr {$driver eq "NULL" ? "" : [[$driver getMaster] getName]}]
    if {[regexp {^sg13g2_buf} $driver_master]} {
        set tie_net [[$driver findITerm A] getNet]
        [$driver findITerm A] disconnect
        [$driver findITerm A] connect $previous
        foreach iterm [$tie_net getITerms] {
            if {[regexp {^sg13g2_tie} [[[$iterm getInst] getMaster] getName]]} {
                odb::dbInst_destroy [$iterm getInst]
            }
        }
        if {[llength [$tie_net getITerms]] == 0} {
            odb::dbNet_destroy $tie_net
        }
    } elseif {[regexp {^sg13g2_tie} $driver_master]} {
        odb::dbInst_destroy $driver
        set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm X] connect $output_net
        lassign [centre [lindex $flops end]] x y
        $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $buffer setPlacementStatus PLACED
    } else {
        utl::error FLW 937 "scan_out\[$chain\] is driven by '$driver_master', not by a tie"
    }
    puts "Scan chain $chain: [llength $flops] flops, last [[lindex $flops end] getName]"
    incr chain
}

# Buffer each input that timing-driven placement left without its port buffer, and keep the net between every
# input and its buffer, since sign-off wants a buffer between every port and the logic and the placer's repair
# takes the buffer of a critical input out. The clocks and scan_en have trees of their own. scan_mode keeps its
# direct wires, because the modes hold it constant and repair would never mend the slew of a buffer on it.
# Output nets stay free, since repair sizes the output buffers for the ports' loads. A kept net is not repaired,
# so a port buffer that placement took more than 800 um from its pin goes back to the pin, where repair can buffer
# the long wire after it: at 1.4 mm the input's slew reached 1.11 ns at sign-off.
proc put_at_pin {inst term} {
    set core [[ord::get_db_block] getCoreArea]
    set master [$inst getMaster]
    set pin [$term getBBox]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], ([$pin xMin] + [$pin xMax]) / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], ([$pin yMin] + [$pin yMax]) / 2))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
set added_buffers 0
set kept_ports 0
set moved_buffers 0
foreach term [$block getBTerms] {
    set net [$term getNet]
    if {[$term getIoType] ne "INPUT" || $net eq "NULL" || $net eq $scan_enable || [$net getSigType] ne "SIGNAL"
            || [$term getName] eq "scan_mode"} {
        continue
    }
    set pins [$net getITerms]
    set clock_pins [lmap iterm $pins {expr {[[$iterm getMTerm] getSigType] eq "CLOCK" ? 1 : [continue]}}]
    if {![llength $pins] || [llength $clock_pins]} {
        continue
    }
    if {[llength $pins] == 1 && [regexp {^sg13g2_buf} [[[[lindex $pins 0] getInst] getMaster] getName]]} {
        set buffer [[lindex $pins 0] getInst]
        lassign [centre $buffer] x y
        set pin [$term getBBox]
        set distance [expr {abs($x - ([$pin xMin] + [$pin xMax]) / 2.0 / $dbu) + abs($y - ([$pin yMin] + [$pin yMax]) / 2.0 / $dbu)}]
        if {$distance > 800} {
            put_at_pin $buffer $term
            incr moved_buffers
        }
        $net setDoNotTouch 1
        incr kept_ports
        continue
    }
    set buffer [odb::dbInst_create $block $buffer_master port_buffer_$added_buffers]
    set buffered [odb::dbNet_create $block port_buffered_$added_buffers]
    foreach iterm $pins {
        $iterm disconnect
        $iterm connect $buffered
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffered
    put_at_pin $buffer $term
    $net setDoNotTouch 1
    puts "Port buffer added: [$term getName]"
    incr added_buffers
    incr kept_ports
}
puts "Port buffers added: $added_buffers, moved to their pins: $moved_buffers, input nets kept: $kept_ports"

# Plan the trees again on the timed placement, which moves some of their pins far from where the first
# placement grouped them, with the spare flops' scan enables. Leave the scan enables of the ring_clk flops to
# repair: the crossing bound of one main clock period, counted from the main clock's mean arrival, leaves
# scan_en under 2 ns to reach them, which a tree planned by place alone does not keep.
source [file join [file dirname [info script]] trees.tcl]
unplan_trees
plan_trees tree [lmap flop $ring_flops {$flop findITerm SCE}]

# Put each tie cell of macro pins at the middle of its pins, just outside the macro, for the legalizer to
# place beside them. Timing-driven placement sees a tie net as quiet and may leave a shared tie far away, and
# its long wire then picks up the noise of the wires beside it.
set moved_ties 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni {sg13g2_tiehi sg13g2_tielo}} {
        continue
    }
    set net [[output_of $inst] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set loads [loads_of $net]
    if {![llength $loads] || [llength [lmap iterm $loads {expr {[[$iterm getInst] isBlock] ? [continue] : 1}}]]} {
        continue
    }
    set points [lsort -integer -index 0 [lmap iterm $loads {pin_point $iterm}]]
    lassign [lindex $points [expr {[llength $points] / 2}]] x y
    set macro [[[lindex $loads 0] getInst] getBBox]
    set master [$inst getMaster]
    if {$y - [$macro yMin] < [$macro yMax] - $y} {
        set y [expr {[$macro yMin] - [$master getHeight]}]
    } else {
        set y [$macro yMax]
    }
    $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
    $inst setPlacementStatus PLACED
    incr moved_ties
}
puts "Tie cells of macro pins put beside their pins: $moved_ties"

# Join the new cells to the supply nets
global_connect

# Report the spares' share of the instances
set instances 0
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_(fill|decap)} [[$inst getMaster] getName]]} {
        incr instances
    }
}
puts [format "Spare cells: %d of %d instances, %.1f%%" $spare_cells $instances [expr {100.0 * $spare_cells / $instances}]]
if {$spare_cells < 0.03 * $instances} {
    utl::error FLW 935 "Spare cells are under 3% of the instances"
}
