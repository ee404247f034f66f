# Respin metal-only ECO

set base $::env(ECO_BASE)
set results $::env(ECO_RESULTS)
set reports $::env(ECO_REPORTS)
file mkdir $results $reports
set started [clock seconds]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

# Read the routed base with its extracted wires at both corners
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro $macros {
    read_liberty -corner slow $sram/lib/${macro}_slow_1p08V_125C.lib
    read_liberty -corner fast $sram/lib/${macro}_fast_1p32V_m55C.lib
}
read_db $base/6_final.odb
read_sdc $base/6_final.sdc
set_propagated_clock [all_clocks]
read_spef -corner slow $base/6_final.spef
read_spef -corner fast $base/6_final.spef
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells_before [llength [$block getInsts]]

# Tell which constant drives a net, through the buffers that repair put on tie nets
proc constant_of {net} {
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return none
        }
        switch -glob [[$driver getMaster] getName] {
            sg13g2_tielo { return low }
            sg13g2_tiehi { return high }
            sg13g2_buf_* { set net [[$driver findITerm A] getNet] }
            default { return none }
        }
    }
    return none
}

# Name the clock port that drives a net, through the clock tree
proc clock_root {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [[lindex $ports 0] getName]
        }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                foreach pin {A CLK} {
                    set input [[$iterm getInst] findITerm $pin]
                    if {$input ne "NULL"} {
                        set next [$input getNet]
                        break
                    }
                }
            }
        }
        set net $next
    }
    return ""
}

# Tell whether a net feeds only scan inputs and scan ports, through the buffers that hold repair put there
proc scan_only {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            continue
        }
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]] && ![string match sg13g2_dly* [[$inst getMaster] getName]]} {
            return 0
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && ![scan_only [$output getNet]]} {
                return 0
            }
        }
    }
    return 1
}

# Find the free spares by their wiring: gates whose inputs are all tied and whose output drives nothing, and
# clk scan flops with D tied low, RESET_B tied high and Q on the scan chain alone
set gate_masters {sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_mux2_1 sg13g2_xor2_1 sg13g2_inv_1 sg13g2_buf_1}
set free [dict create]
foreach master [concat $gate_masters sg13g2_sdfrbpq_1] {
    dict set free $master {}
}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $free $master]} {
        continue
    }
    if {$master eq "sg13g2_sdfrbpq_1"} {
        set spare [expr {[constant_of [[$inst findITerm D] getNet]] eq "low"
            && [constant_of [[$inst findITerm RESET_B] getNet]] eq "high"
            && [clock_root [[$inst findITerm CLK] getNet]] eq "clk"
            && [scan_only [[$inst findITerm Q] getNet]]}]
    } else {
        set spare 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [constant_of [$iterm getNet]] eq "none"} {
                set spare 0
            }
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
                set spare 0
            }
        }
    }
    if {$spare} {
        dict lappend free $master $inst
    }
}
dict for {master insts} $free {
    puts [format "ECO: %4d free %s" [llength $insts] $master]
}

# Give the worst slack at the pins of a net, setup or hold, or a large value where it has none
proc net_slack {net {property slack_max}} {
    set worst 1e3
    foreach iterm [$net getITerms] {
        set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {[llength $pin]} {
            set slack [get_property $pin $property]
            if {[string is double -strict $slack] && $slack < $worst} {
                set worst $slack
            }
        }
    }
    return $worst
}

# Take the free spare of a master that costs least: its distance to the nearest placed pin of each net that it
# will join, weighted up on nets with under 2 ns of setup slack, so that critical terms get the nearest spares.
# A net of the base counts at its driver alone, where the wire to a new load starts: counted at its nearest
# load, port 1's result_hit and result_srr drew a set-term gate of the 125 MHz respin 480 um west of their
# drivers, and the term then ran back and forth to -0.11 ns at sign-off.
proc take_spare {master nets} {
    global free used dbu created
    set anchors {}
    foreach net $nets {
        if {[constant_of $net] ne "none"} {
            continue
        }
        set slack [net_slack $net]
        set weight [expr {1.0 + 4.0 * max(0.0, min(1.0, (2.0 - $slack) / 2.0))}]
        set points {}
        set base [expr {[lsearch -exact $created $net] < 0}]
        foreach iterm [$net getITerms] {
            if {$base && ![$iterm isOutputSignal]} {
                continue
            }
            if {[[$iterm getInst] isPlaced]} {
                set box [[$iterm getInst] getBBox]
                lappend points [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            }
        }
        if {[llength $points]} {
            lappend anchors [list $weight $points]
        }
    }
    set best ""
    set best_cost 1e12
    foreach inst [dict get $free $master] {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set cost 0.0
        foreach anchor $anchors {
            lassign $anchor weight points
            set nearest 1e9
            foreach {px py} $points {
                set nearest [expr {min($nearest, abs($px - $x) + abs($py - $y))}]
            }
            set cost [expr {$cost + $weight * $nearest}]
        }
        if {$cost < $best_cost} {
            set best $inst
            set best_cost $cost
        }
    }
    if {$best eq ""} {
        utl::error ECO 1 "No free spare $master is left"
    }
    dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $best]
    lappend used $best
    set box [$best getBBox]
    puts [format "ECO: %s takes %s at (%.1f, %.1f), %.1f um of weighted distance" $master [$best getName] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] $best_cost]
    return $best
}

# Move a pin onto a net, and mark both nets for rerouting. The spares and the nets that the base keeps for the
# respin are dont_touch, which blocks any change of their pins, so that is lifted for the move alone. A net
# that already has as many loads as the kit's fanout limit gets a branch first, and an input far from the
# driver of an existing net gets a chain of buffers, unless direct is set.
proc wire {inst pin net {direct 0}} {
    global touched fanout_limit created
    set iterm [$inst findITerm $pin]
    if {!$direct && [$iterm isInputSignal] && [lsearch -exact $created $net] < 0} {
        set net [reach $net $inst]
    }
    if {[$iterm isInputSignal] && [llength [loads $net]] >= $fanout_limit} {
        set net [branch $net $inst]
    }
    set old [$iterm getNet]
    set objects [list $inst $net]
    if {$old ne "NULL"} {
        lappend objects $old
    }
    set kept [lmap object $objects {$object isDoNotTouch}]
    foreach object $objects {
        $object setDoNotTouch 0
    }
    if {$old ne "NULL"} {
        $iterm disconnect
        dict set touched [$old getName] $old
    }
    $iterm connect $net
    foreach object $objects keep $kept {
        $object setDoNotTouch $keep
    }
    dict set touched [$net getName] $net
}

# Give a full net room for one more load: a spare buffer takes over the existing load nearest to the new one,
# and the new load joins the buffer's output
proc branch {net inst} {
    global dbu
    set box [$inst getBBox]
    set nearest ""
    set distance 1e12
    foreach iterm [loads $net] {
        set other [[$iterm getInst] getBBox]
        set gap [expr {abs([$other xMin] - [$box xMin]) + abs([$other yMin] - [$box yMin])}]
        if {$gap < $distance} {
            set nearest $iterm
            set distance $gap
        }
    }
    set branched [new_net eco_branch_[llength $::created]]
    puts [format "ECO: %s is full, so %s moves behind a buffer" [$net getName] \
        [[$nearest getInst] getName]/[[$nearest getMTerm] getName]]
    wire [$nearest getInst] [[$nearest getMTerm] getName] $branched
    set buffer [take_spare sg13g2_buf_1 [list $branched $net]]
    wire $buffer A $net
    wire $buffer X $branched
    return $branched
}

# List the input pins on a net
proc loads {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins $iterm
        }
    }
    return $pins
}

# Make a net for the changed logic
proc new_net {name} {
    global created
    set net [odb::dbNet_create [ord::get_db_block] $name]
    lappend created $net
    return $net
}

# Cut the change's long wires with spare buffers. Every spare is a weak cell, and sign-off holds every net to
# 1.0 ns of slew: a spare nand2 that drove the set term of port 1 across 800 um to the register file reached
# 1.1 to 1.7 ns at the slow corner, and a spare 334 um from the nor2 that drives a kept net took it to 1.76 ns.
set repeat_distance 350.0
set reach_distance 150.0

proc centre {inst} {
    global dbu
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc take_spare_at {master x y} {
    global free used dbu
    set best ""
    set best_distance 1e12
    foreach inst [dict get $free $master] {
        lassign [centre $inst] px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        utl::error ECO 5 "No free spare $master is left"
    }
    dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $best]
    lappend used $best
    puts [format "ECO: %s takes %s, %.1f um from (%.1f, %.1f)" $master [$best getName] $best_distance $x $y]
    return $best
}

# Give a spare input on an existing net a chain of spare buffers from beside the net's driver when it lies
# over 150 um from it, so that the base's driver, often a small cell, takes no long new wire
proc reach {net inst} {
    global repeat_distance reach_distance
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq ""} {
        return $net
    }
    lassign [centre $driver] driver_x driver_y
    lassign [centre $inst] load_x load_y
    set far [expr {abs($load_x - $driver_x) + abs($load_y - $driver_y)}]
    if {$far <= $reach_distance} {
        return $net
    }
    set count [expr {int(ceil($far / $repeat_distance))}]
    puts [format "ECO: %s reaches %s over %.1f um, so it takes %d spare buffers" [$net getName] [$inst getName] $far $count]
    set current $net
    for {set step 0} {$step < $count} {incr step} {
        set part [expr {double($step) / $count}]
        set buffer [take_spare_at sg13g2_buf_1 [expr {$driver_x + $part * ($load_x - $driver_x)}] \
            [expr {$driver_y + $part * ($load_y - $driver_y)}]]
        set next [new_net eco_reach_[llength $::created]]
        wire $buffer A $current 1
        wire $buffer X $next
        set current $next
    }
    return $current
}

source [file join [file dirname [info script]] queries.tcl]

# Keep to the fanout limit of the kit's Liberty
set fanout_limit 8

# Open an incremental route before the first edit, so that the global router follows every change
set used {}
set created {}
set touched [dict create]
global_route -start_incremental

# Change A: an SRR for status is also accepted on a held response. The accept decision and the next context
# read the status case through one term, the SRR kind and RSP_SENT, so its loads move to that term ORed with
# the SRR kind and RSP_HELD. The term's gate reads the iu_status field of the C3 stage register.
set decisions {}
foreach port {0 1} {
    set context u_port$port.u_context
    set resend [existing_net $context.status_resend]
    set held [existing_net $context.response_held]
    set status [stage_field_net $context.status_resend $context.c3]
    set either [new_net eco_status_resend_$port]
    set neither [new_net eco_status_resend_n_$port]
    puts [format "ECO: C3 status term of port %d, %.3f ns of setup slack in the base" $port [net_slack $resend]]
    lappend decisions $either
    foreach iterm [loads $resend] {
        wire [$iterm getInst] [[$iterm getMTerm] getName] $either
    }
    set inverter [take_spare sg13g2_inv_1 [list $either $neither]]
    wire $inverter A $neither
    wire $inverter Y $either
    set gate [take_spare sg13g2_a21oi_1 [list $neither $status $held $resend]]
    wire $gate A1 $status
    wire $gate A2 $held
    wire $gate B1 $resend
    wire $gate Y $neither
}

# Change B: a sticky bit for each port, set by an SRR for data whose offset is outside the window and cleared
# by a ring write of 1 to PORT_STATUS bit 7. Set wins over a clearing write in the same cycle.
set write_data [existing_net {u_ring_node.request_data[7]}]
set outside {}
foreach port {0 1} {
    set context u_port$port.u_context
    set write [existing_net "u_registers.status_write\[$port\]"]
    set read [existing_net "u_registers.status_read\[$port\]"]
    set reset [[[register_of "u_registers.port_status\[$port\]\[0\]"] findITerm RESET_B] getNet]

    # Take a clk flop beside the register file, on the clk-domain reset
    set next [new_net eco_outside_next_$port]
    set flop [take_spare sg13g2_sdfrbpq_1 [list $write $read $reset]]
    wire $flop D $next
    wire $flop RESET_B $reset
    set state [[$flop findITerm Q] getNet]
    lappend outside $state

    # Decode the set term from the C4 results: SRR, hit, READ before the decision, class REFETCH_DATA (010)
    set srr_hit [new_net eco_srr_hit_n_$port]
    set gate [take_spare sg13g2_nand2_1 [list $srr_hit [existing_net $context.result_srr] [existing_net $context.result_hit]]]
    wire $gate A [existing_net $context.result_srr]
    wire $gate B [existing_net $context.result_hit]
    wire $gate Y $srr_hit
    set read_class [new_net eco_read_class_n_$port]
    set recovery_1 [existing_net "$context.result_recovery\[1\]"]
    set gate [take_spare sg13g2_nand2_1 [list $read_class [existing_net $context.found_read] $recovery_1]]
    wire $gate A [existing_net $context.found_read]
    wire $gate B $recovery_1
    wire $gate Y $read_class
    set class_low [new_net eco_class_low_$port]
    set recovery_2 [existing_net "$context.result_recovery\[2\]"]
    set recovery_0 [existing_net "$context.result_recovery\[0\]"]
    set gate [take_spare sg13g2_nor2_1 [list $class_low $recovery_2 $recovery_0]]
    wire $gate A $recovery_2
    wire $gate B $recovery_0
    wire $gate Y $class_low
    set srr_read [new_net eco_srr_read_$port]
    set gate [take_spare sg13g2_nor2_1 [list $srr_read $srr_hit $read_class]]
    wire $gate A $srr_hit
    wire $gate B $read_class
    wire $gate Y $srr_read
    set set_n [new_net eco_outside_set_n_$port]
    set gate [take_spare sg13g2_nand2_1 [list $set_n $srr_read $class_low]]
    wire $gate A $srr_read
    wire $gate B $class_low
    wire $gate Y $set_n

    # Hold the bit unless the ring writes 1 to it
    set keep [new_net eco_outside_keep_$port]
    set gate [take_spare sg13g2_nand2_1 [list $keep $write $write_data]]
    wire $gate A $write
    wire $gate B $write_data
    wire $gate Y $keep
    set hold_n [new_net eco_outside_hold_n_$port]
    set gate [take_spare sg13g2_nand2_1 [list $hold_n $state $keep]]
    wire $gate A $state
    wire $gate B $keep
    wire $gate Y $hold_n
    set gate [take_spare sg13g2_nand2_1 [list $next $set_n $hold_n]]
    wire $gate A $set_n
    wire $gate B $hold_n
    wire $gate Y $next
}

# Read the bits on bit 7 of the read data. The base reads 0 there at the PORT_STATUS offset, and each
# status_read strobe already holds the perform term, so the new bit is ORed into the base's next state.
set read_data [register_of {u_registers.access_read_data[7]}]
set base_next [[$read_data findITerm D] getNet]
set read_next [new_net eco_read_data_7]
wire $read_data D $read_next
set read_0 [new_net eco_read_outside_n_0]
set read_1 [new_net eco_read_outside_n_1]
set gate [take_spare sg13g2_nand2_1 [list $read_next $read_0 $read_1]]
wire $gate A $read_0
wire $gate B $read_1
wire $gate Y $read_next
set status_read_0 [existing_net {u_registers.status_read[0]}]
set gate [take_spare sg13g2_a21oi_1 [list $read_0 $status_read_0 [lindex $outside 0] $base_next]]
wire $gate A1 $status_read_0
wire $gate A2 [lindex $outside 0]
wire $gate B1 $base_next
wire $gate Y $read_0
set status_read_1 [existing_net {u_registers.status_read[1]}]
set gate [take_spare sg13g2_nand2_1 [list $read_1 $status_read_1 [lindex $outside 1]]]
wire $gate A $status_read_1
wire $gate B [lindex $outside 1]
wire $gate Y $read_1

# Cut each new net that runs far from its driver with spare buffers
proc repeat_long {net} {
    global repeat_distance
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    set pins [loads $net]
    if {$driver eq "" || ![llength $pins]} {
        return
    }
    lassign [centre $driver] driver_x driver_y
    set far 0.0
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $pins {
        lassign [centre [$iterm getInst]] x y
        set far [expr {max($far, abs($x - $driver_x) + abs($y - $driver_y))}]
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    if {$far <= $repeat_distance} {
        return
    }
    set load_x [expr {$sum_x / [llength $pins]}]
    set load_y [expr {$sum_y / [llength $pins]}]
    set count [expr {int(ceil($far / $repeat_distance)) - 1}]
    puts [format "ECO: %s runs %.1f um, so it takes %d spare buffers" [$net getName] $far $count]
    set current $net
    for {set step 1} {$step <= $count} {incr step} {
        set part [expr {double($step) / ($count + 1)}]
        set buffer [take_spare_at sg13g2_buf_1 [expr {$driver_x + $part * ($load_x - $driver_x)}] \
            [expr {$driver_y + $part * ($load_y - $driver_y)}]]
        set next [new_net eco_repeat_[llength $::created]]
        wire $buffer A $current
        wire $buffer X $next
        set current $next
    }
    foreach iterm $pins {
        wire [$iterm getInst] [[$iterm getMTerm] getName] $current
    }
}

foreach net $created {
    repeat_long $net
}

# Drop the wires of every touched net and route them again
dict for {master insts} $free {
    puts [format "ECO: %4d free %s left" [llength $insts] $master]
}
puts "ECO: [llength $used] spares used, [dict size $touched] nets to reroute"
set listing [open $reports/eco_nets.txt w]
puts $listing [join [lsort [dict keys $touched]] \n]
close $listing
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
source [file dirname [info script]]/../flow/route_global.tcl
set_routing_layers -signal Metal2-Metal5
global_route -end_incremental
detailed_route -output_drc $reports/eco_route_drc.rpt -or_seed 7 -verbose 1
set routed [clock seconds]

# Hold the cells as they were
set cells_after [llength [$block getInsts]]
if {$cells_after != $cells_before} {
    utl::error ECO 4 "Routing changed the cell count from $cells_before to $cells_after"
}
check_antennas

# Time the touched paths on extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $reports/eco.spef
read_spef -corner slow $reports/eco.spef
read_spef -corner fast $reports/eco.spef
file delete $reports/eco.spef

# List the touched nets with a pin over the ECO's slew bound
proc slow_nets {} {
    global touched
    set slow {}
    dict for {name net} $touched {
        foreach iterm [$net getITerms] {
            set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            if {[llength $pin] && [get_property $pin slew_max] > 0.88} {
                lappend slow $net
                break
            }
        }
    }
    return $slow
}

# Cut a net with a spare buffer at the point of its route farthest from its pins, which is the far corner of a
# detour, so that each half carries about half the wire. The loads nearer the cut than the driver move behind the
# buffer and the rest stay with the driver, so that a base net whose loads lie on both sides of the cut keeps its
# own driver on the near ones. Where at most one load lies beyond the cut, the wire lies round the driver and a
# cut there would only add a stub to it: the net's whole load then moves behind a spare buffer beside the
# driver, which leaves a weak driver of the base one short wire.
proc split_far {net} {
    global dbu
    set driver ""
    set ends {}
    foreach iterm [$net getITerms] {
        lappend ends [centre [$iterm getInst]]
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    set wire [$net getWire]
    if {$driver eq "" || $wire eq "NULL"} {
        utl::error ECO 7 "[$net getName] has no driver or no route to cut"
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set best {}
    set best_gap -1.0
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op != $odb::dbWireDecoder_POINT && $op != $odb::dbWireDecoder_POINT_EXT} {
            continue
        }
        lassign [$decoder getPoint] x y
        set x [expr {$x / double($dbu)}]
        set y [expr {$y / double($dbu)}]
        set gap 1e12
        foreach end $ends {
            lassign $end ex ey
            set gap [expr {min($gap, abs($x - $ex) + abs($y - $ey))}]
        }
        if {$gap > $best_gap} {
            set best [list $x $y]
            set best_gap $gap
        }
    }
    lassign $best cut_x cut_y
    lassign [centre [$driver getInst]] driver_x driver_y
    set far {}
    foreach iterm [loads $net] {
        lassign [centre [$iterm getInst]] x y
        if {abs($x - $cut_x) + abs($y - $cut_y) < abs($x - $driver_x) + abs($y - $driver_y)} {
            lappend far $iterm
        }
    }
    if {[llength $far] <= 1 && [llength [loads $net]] > 1} {
        puts [format "ECO: %s runs %.1f um round its driver, so a spare buffer beside the driver takes its load" \
            [$net getName] [expr {[$wire getLength] / double($dbu)}]]
        set buffer [take_spare_at sg13g2_buf_1 $driver_x $driver_y]
        set far [loads $net]
    } else {
        puts [format "ECO: %s runs %.1f um, so a spare buffer cuts it at (%.1f, %.1f)" [$net getName] \
            [expr {[$wire getLength] / double($dbu)}] {*}$best]
        set buffer [take_spare_at sg13g2_buf_1 {*}$best]
        if {![llength $far]} {
            set far [loads $net]
        }
    }
    set next [new_net eco_split_[llength $::created]]
    puts [format "ECO: %d of %d loads move behind the buffer" [llength $far] [llength [loads $net]]]
    foreach iterm $far {
        wire [$iterm getInst] [[$iterm getMTerm] getName] $next 1
    }
    wire $buffer A $net 1
    wire $buffer X $next
    odb::dbWire_destroy $wire
}

# Cut the touched nets that a detour took over the bound, and route, extract and time them again. A half that
# is still over the bound, where the nearest free spare lies well off the cut point, is cut again in the next
# round, for up to three rounds.
for {set round 1} {$round <= 3} {incr round} {
    set slow [slow_nets]
    if {![llength $slow]} {
        break
    }
    puts "ECO: cut round $round, [llength $slow] nets over the bound"
    global_route -start_incremental
    foreach net $slow {
        split_far $net
    }
    global_route -end_incremental
    detailed_route -output_drc $reports/eco_route_drc.rpt -or_seed 7 -verbose 1
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $reports/eco.spef
    read_spef -corner slow $reports/eco.spef
    read_spef -corner fast $reports/eco.spef
    file delete $reports/eco.spef
}
set timing $reports/eco_timing.rpt
file delete $timing
dict for {name net} $touched {
    if {[constant_of $net] ne "none"} {
        continue
    }
    report_checks -through [get_nets $name] -path_delay max -corner slow -fields {net slew cap} >> $timing
    report_checks -through [get_nets $name] -path_delay min -corner fast -fields {net slew cap} >> $timing
}
foreach net $decisions port {0 1} {
    puts [format "ECO: C3 status term of port %d, %.3f ns of setup slack after the change" $port [net_slack $net]]
}
foreach net $created {
    puts [format "ECO: %-24s setup slack %7.3f ns, hold slack %6.3f ns" [$net getName] [net_slack $net] \
        [net_slack $net slack_min]]
}
set_max_fanout $fanout_limit [current_design]
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Stop on a touched net over 0.88 ns of slew, since this extraction reads about 12% less wire capacitance
# than sign-off's slow corner
dict for {name net} $touched {
    foreach iterm [$net getITerms] {
        set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {[llength $pin]} {
            set slew [get_property $pin slew_max]
            if {$slew > 0.88} {
                utl::error ECO 6 "[get_full_name $pin] has $slew ns of slew, over 0.88 ns"
            }
        }
    }
}
report_worst_slack -max
report_worst_slack -min

# Write the database for the flow's final report and GDS
write_db $results/6_1_fill.odb
file copy -force $base/6_final.sdc $results/6_1_fill.sdc
puts [format "ECO: %d spares rewired, %d nets rerouted, %d s in all, %d s to route" [llength $used] \
    [dict size $touched] [expr {[clock seconds] - $started}] [expr {$routed - $started}]]
