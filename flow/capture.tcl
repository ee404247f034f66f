# Capture registers at the SRAM pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {10 * $dbu}]

# Find the two rows nearest to a macro's pin edge, outside its halo
proc pin_rows {block box orient halo} {
    set candidates {}
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] > [$box xMin] || [$row_box xMax] < [$box xMax]} {
            continue
        }
        if {$orient eq "R0" && [$row_box yMax] <= [$box yMin] - $halo} {
            lappend candidates [list [expr {[$box yMin] - [$row_box yMax]}] $row]
        } elseif {$orient eq "MX" && [$row_box yMin] >= [$box yMax] + $halo} {
            lappend candidates [list [expr {[$row_box yMin] - [$box yMax]}] $row]
        }
    }
    set nearest [lsort -integer -index 0 $candidates]
    if {[llength $nearest] < 2} {
        utl::error FLW 951 "No two rows beside the pins of a macro at ([$box xMin], [$box yMin])"
    }
    list [lindex $nearest 0 1] [lindex $nearest 1 1]
}

# Put each register that a data output loads right under its pin, even bits in the nearer row and odd bits
# in the next. The pins lie 11.2 um apart and a scan flop is 16.8 um wide, so one row cannot hold them all.
# The registers are left FIRM, so that the placer and the legalizer keep them there.
set placed 0
foreach inst [$block getInsts] {
    if {![$inst isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set rows [pin_rows $block $box [$inst getOrient] $halo]
    foreach iterm [$inst getITerms] {
        if {![regexp {^A_DOUT\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit]} {
            continue
        }
        set net [$iterm getNet]
        set flop "NULL"
        if {$net ne "NULL"} {
            foreach load [$net getITerms] {
                if {[[$load getMTerm] getName] eq "D" && [regexp {^sg13g2_sdfrbpq} [[[$load getInst] getMaster] getName]]} {
                    set flop [$load getInst]
                }
            }
        }
        if {$flop eq "NULL"} {
            utl::error FLW 952 "[$inst getName]/A_DOUT\[$bit\] loads no register"
        }

        set row [lindex $rows [expr {$bit % 2}]]
        set row_box [$row getBBox]
        set site [[$row getSite] getWidth]
        set pin_box [$iterm getBBox]
        set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
        set width [[$flop getMaster] getWidth]
        set x [expr {[$row_box xMin] + round(($pin_x - $width / 2.0 - [$row_box xMin]) / $site) * $site}]
        $flop setOrient [$row getOrient]
        $flop setLocation $x [$row_box yMin]
        $flop setPlacementStatus FIRM
        incr placed
    }
}
puts "Capture registers placed under their SRAM pins: $placed"
