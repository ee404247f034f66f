# Placement checks

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults {}

# Read the constraints again and keep every warning, such as a name that matches nothing
with_output_to_variable text {read_sdc $::env(FLOW_SDC)}
foreach line [split $text \n] {
    if {[regexp -nocase {warning|error} $line]} {
        lappend faults "constraints: $line"
    }
}
puts "Constraints read again: [llength $faults] warnings"

# Find endpoints that no constraint reaches
with_output_to_variable text {check_setup -verbose -unconstrained_endpoints -no_clock}
set unconstrained [regexp -all -line {^\s+\S} $text]
if {[regexp -nocase {unconstrained|no clock} $text]} {
    lappend faults "timing: [string trim $text]"
}
puts "Unconstrained endpoints and unclocked registers: $unconstrained lines"

# Hold every macro fixed, inside the core, in its planned orientation and clear of the others' halos
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "FIXED"} {
        lappend faults "macro: $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro: $name lies outside the core"
    }
    set expected [expr {[regexp {u_sram_(upper|high)} $name] ? "R0" : "MX"}]
    if {[$inst getOrient] ne $expected} {
        lappend faults "macro: $name is [$inst getOrient], planned $expected"
    }
    set halo [$inst getHalo]
    if {$halo eq "NULL" || [$halo xMin] < 10 * $dbu || [$halo yMin] < 10 * $dbu || [$halo xMax] < 10 * $dbu || [$halo yMax] < 10 * $dbu} {
        lappend faults "macro: $name has no 10 um halo"
    }
    foreach other $macros {
        if {$other eq $inst} {
            continue
        }
        set near [$other getBBox]
        set margin [expr {10 * $dbu}]
        if {[$box xMin] < [$near xMax] + $margin && [$near xMin] - $margin < [$box xMax] && [$box yMin] < [$near yMax] + $margin && [$near yMin] - $margin < [$box yMax]} {
            lappend faults "macro: $name reaches into the halo of [$other getName]"
        }
    }
}
puts "Macros checked: [llength $macros]"

# Check the legal placement of every cell
if {[catch {check_placement -verbose} result]} {
    lappend faults "placement: $result"
}

# Join every supply pin, and every shape of both supply nets
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open
            if {$open <= 10} {
                lappend faults "supply: [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
            }
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} result]} {
        lappend faults "supply: $net grid is broken ($result)"
    }
}
puts "Supply pins unconnected: $open"

# Write the resized placement from before legalization as DEF. This session holds only the legalized design,
# so a second session of the same program reads the stage's database.
set unlegalized_odb $::env(RESULTS_DIR)/3_4_place_resized.odb
set unlegalized_def $::env(RESULTS_DIR)/3_4_place_resized.def
set script $::env(OBJECTS_DIR)/write_unlegalized.tcl
set stream [open $script w]
puts $stream "read_db $unlegalized_odb"
puts $stream "write_def $unlegalized_def"
close $stream
file delete -force $unlegalized_def
set log $::env(OBJECTS_DIR)/write_unlegalized.log
set failed [catch {exec $::env(OPENROAD_EXE) -exit -no_init -threads 1 $script > $log 2>@1}]
if {$failed || ![file exists $unlegalized_def]} {
    lappend faults "displacement: no DEF written from $unlegalized_odb, see $log"
}

# Measure how far legalization moved each instance, along x plus along y, against the floorplan check's bound
set displacement_bound 300.0
set legal_place {}
foreach inst [$block getInsts] {
    dict set legal_place [string map {\\ {}} [$inst getName]] [$inst getLocation]
}
set largest -1.0
set farthest ""
set far_moves 0
set compared 0
set unparsed 0
if {[file exists $unlegalized_def]} {
    set stream [open $unlegalized_def]
    set inside 0
    set missing 0
    while {[gets $stream line] >= 0} {
        if {[string match "COMPONENTS *" $line]} {
            set inside 1
            continue
        }
        if {[string match "END COMPONENTS*" $line]} {
            break
        }
        if {!$inside} {
            continue
        }
        if {![regexp {^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)} $line -> name master x y]} {
            incr unparsed
            if {$unparsed <= 10} {
                lappend faults "displacement: no place read from '[string trim $line]'"
            }
            continue
        }
        set name [string map {\\ {}} $name]
        if {![dict exists $legal_place $name]} {
            incr missing
            if {$missing <= 10} {
                lappend faults "displacement: $name of the unlegalized placement is missing after legalization"
            }
            continue
        }
        lassign [dict get $legal_place $name] legal_x legal_y
        dict unset legal_place $name
        incr compared
        set moved [expr {(abs($legal_x - $x) + abs($legal_y - $y)) / double($dbu)}]
        if {$moved > $largest} {
            set largest $moved
            set farthest [format "%s (%s) from (%.2f, %.2f) to (%.2f, %.2f)" $name $master [expr {$x / double($dbu)}] \
                [expr {$y / double($dbu)}] [expr {$legal_x / double($dbu)}] [expr {$legal_y / double($dbu)}]]
        }
        if {$moved > $displacement_bound} {
            incr far_moves
            if {$far_moves <= 10} {
                lappend faults [format "displacement: legalization moved %s by %.1f um, over %.0f um" \
                    $name $moved $displacement_bound]
            }
        }
    }
    close $stream
    if {$compared == 0} {
        lappend faults "displacement: no instance read from $unlegalized_def"
    }
    if {$missing > 10 || $unparsed > 10} {
        lappend faults "displacement: $missing instances missing after legalization and $unparsed lines unread in all"
    }
    foreach name [lrange [dict keys $legal_place] 0 9] {
        lappend faults "displacement: $name has no place in the unlegalized placement"
    }
}
if {$compared} {
    puts [format "Legalization displacement: largest %.1f um, %s; %d of %d instances over %.0f um" \
        $largest $farthest $far_moves $compared $displacement_bound]
} else {
    puts "Legalization displacement: not measured"
}

# Fail the step on any fault
foreach fault $faults {
    puts "FAULT $fault"
}
if {[llength $faults]} {
    utl::error FLW 941 "[llength $faults] placement checks failed"
}
puts "Placement checks passed"
