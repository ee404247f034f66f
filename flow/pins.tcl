# Pin order

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set half_width [expr {[[$block getDieArea] dx] / 2.0 / $dbu}]
set port_names [lmap bterm [$block getBTerms] {$bterm getName}]

# List the ports of each signal in turn, each bus bit 0 first
proc signal_ports {port_names signals} {
    set ordered {}
    foreach signal $signals {
        set bits {}
        foreach name $port_names {
            if {$name eq $signal} {
                lappend bits [list 0 $name]
            } elseif {[regexp "^${signal}\\\[(\\d+)\\\]\$" $name -> bit]} {
                lappend bits [list $bit $name]
            }
        }
        if {![llength $bits]} {
            utl::error FLW 911 "Port $signal is missing"
        }
        foreach pair [lsort -integer -index 0 $bits] {
            lappend ordered [lindex $pair 1]
        }
    }
    return $ordered
}

# Order one port's streams as the port block does, control and extra fields ahead of data
set stream {valid ready sof eof empty err}
set group_signals [list \
    link_rx [concat $stream data] \
    dma_rx [concat $stream class verdict rx_id data] \
    refetch {valid ready rx_id iu offset tag} \
    dma_tx [concat $stream retx tag data] \
    link_tx [concat $stream data]]
set south {0 {} 1 {}}
foreach port {0 1} {
    set names {}
    foreach {group signals} $group_signals {
        lappend names {*}[signal_ports $port_names [lmap signal $signals {string cat p${port}_${group}_ $signal}]]
    }
    dict set south $port $names
}

# Spread port 0 over the middle of its half on whole Metal2 tracks, and repeat it half a die east
set count [llength [dict get $south 0]]
set track 0.48
set pitch [expr {floor(($half_width - 80.0) / $count / $track) * $track}]
set start [expr {round(($half_width - ($count - 1) * $pitch) / 2.0 / $track) * $track}]
foreach port {0 1} {
    set x [expr {$start + $port * $half_width}]
    foreach name [dict get $south $port] {
        place_pin -pin_name $name -layer Metal2 -location [list $x 0] -force_to_die_boundary
        set x [expr {$x + $pitch}]
    }
}
puts "South edge: $count pins a port at $pitch um from $start um"

# Put the clock between the two ports, on the die's centre line
place_pin -pin_name clk -layer Metal2 -location [list $half_width 0] -force_to_die_boundary

# Stack ring, reset and scan pins up the west edge from the south band
set west [signal_ports $port_names {rst_n ring_rst_n ring_clk ring_in_valid ring_in_data ring_out_valid ring_out_data scan_mode scan_en scan_in scan_out}]
set y 21.0
foreach name $west {
    place_pin -pin_name $name -layer Metal3 -location [list 0 $y] -force_to_die_boundary
    set y [expr {$y + 4.2}]
}

# Stop on a signal port that has no place
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$bterm getBPins]] == 0} {
        utl::error FLW 912 "Port [$bterm getName] has no pin"
    }
}
