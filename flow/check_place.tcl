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

# Fail the step on any fault
foreach fault $faults {
    puts "FAULT $fault"
}
if {[llength $faults]} {
    utl::error FLW 941 "[llength $faults] placement checks failed"
}
puts "Placement checks passed"
