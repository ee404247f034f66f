# Planned buffer trees and shared tie cells

source [file join [file dirname [info script]] trees.tcl]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Place the cells once without timing, for the trees to group their loads by, since the pins are fixed and the
# flow places nothing ahead of its timing-driven placement
global_placement -density $::env(PLACE_DENSITY) {*}$::env(GLOBAL_PLACEMENT_ARGS)

# Plan the trees of the scan enable and resets
set planned [plan_trees tree]

# Share the tie cells of a macro's pins, up to eight pins within 45 um along its edge, on the tie at the
# group's middle pin. Repair would give each pin its own tie again, so the shared ties are kept from it.
set removed 0
set ties [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {sg13g2_tiehi sg13g2_tielo} || [$inst isDoNotTouch]} {
        continue
    }
    set net [[output_of $inst] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set loads [loads_of $net]
    if {[llength $loads] != 1 || ![[[lindex $loads 0] getInst] isBlock]} {
        continue
    }
    set load [lindex $loads 0]
    lassign [pin_point $load] x y
    dict lappend ties [list [[$load getInst] getName] $master $y] [list $x $inst $load]
}
set reach [expr {45 * $dbu}]
dict for {key members} $ties {
    set group {}
    foreach member [concat [lsort -integer -index 0 $members] {{}}] {
        if {[llength $group] && ([llength $member] == 0 || [llength $group] == 8 ||
                [lindex $member 0] - [lindex $group 0 0] > $reach)} {
            set keeper [lindex $group [expr {[llength $group] / 2}] 1]
            set keeper_net [[output_of $keeper] getNet]
            foreach entry $group {
                lassign $entry x inst load
                if {$inst eq $keeper} {
                    continue
                }
                set old_net [$load getNet]
                $load disconnect
                $load connect $keeper_net
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $old_net
                incr removed
            }
            $keeper setDoNotTouch 1
            $keeper_net setDoNotTouch 1
            set group {}
        }
        if {[llength $member]} {
            lappend group $member
        }
    }
}
puts "Planned trees: $planned; tie cells shared at macro pins, $removed removed"
