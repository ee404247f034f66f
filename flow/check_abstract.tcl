# Abstract check

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(VIEWS_LEF)

set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
set master [$db findMaster shorelark_ere]
if {$master eq "NULL"} {
    error "abstract: no macro shorelark_ere in $::env(VIEWS_LEF)"
}
set failures 0
proc fail {text} {
    puts "abstract: FAIL $text"
    incr ::failures
}
proc um {value} {
    expr {$value / double($::dbu)}
}

# Compare the outline with the layout's die
lassign $::env(VIEWS_DIE) die_width die_height
set width [um [$master getWidth]]
set height [um [$master getHeight]]
if {[$master getType] ne "BLOCK" || abs($width - $die_width) > 0.001 || abs($height - $die_height) > 0.001} {
    fail "macro is [$master getType] $width x $height um, the die is $die_width x $die_height um"
}
puts "abstract: [$master getType] $width x $height um"

# Check each pin's edge and layer: stream pins on Metal2 at the south edge, the rest of the signals on
# Metal3 at the west edge, and both supplies on TopMetal1 alone
set counts {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set layers {}
    set edges {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend layers [[$box getTechLayer] getName]
            if {[$box yMin] == 0} {
                lappend edges south
            } elseif {[$box xMin] == 0} {
                lappend edges west
            } else {
                lappend edges inside
            }
        }
    }
    set layers [lsort -unique $layers]
    set edges [lsort -unique $edges]
    if {[$mterm getSigType] in {POWER GROUND}} {
        set kind "[string tolower [$mterm getSigType]] $layers"
        if {$layers ne "TopMetal1"} {
            fail "supply pin $name is on $layers"
        }
    } else {
        set kind "$edges $layers"
        if {$kind ni {"south Metal2" "west Metal3"}} {
            fail "pin $name is on $layers at the $edges edge"
        }
    }
    dict incr counts $kind
}
dict for {kind count} $counts {
    puts "abstract: $count pins $kind"
}

# Require a whole-die obstruction on every signal layer and none above, so that the chip's TopMetal2
# stays free and its routes keep off the block
set blocked {}
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= [$master getWidth] && [$box yMax] >= [$master getHeight]} {
        dict set blocked $layer whole
    } elseif {![dict exists $blocked $layer]} {
        dict set blocked $layer part
    }
}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    if {![dict exists $blocked $layer] || [dict get $blocked $layer] ne "whole"} {
        fail "$layer is not blocked over the whole block"
    }
}
foreach layer {TopMetal1 TopMetal2} {
    if {[dict exists $blocked $layer]} {
        fail "$layer has an obstruction"
    }
}
puts "abstract: obstructions on [dict keys $blocked]"

# Link a test top whose ports meet every port of the netlist, so that a missing pin stops here
read_verilog $::env(VIEWS_TEST_TOP)
link_design shorelark_ere_test_top

# Place the block in a chip outline with room on each side
set margin 100.0
initialize_floorplan -site CoreSite -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
    -core_area [list 10 10 [expr {$width + 2 * $margin - 10}] [expr {$height + 2 * $margin - 10}]]
set block [ord::get_db_block]
set instance [$block findInst block]
$instance setLocation [expr {round($margin * $dbu)}] [expr {round($margin * $dbu)}]
$instance setPlacementStatus FIRM

# Cross the block with the chip's TopMetal2 straps and join them to its TopMetal1 supply pins
set strap_pitch $::env(VIEWS_STRAP_PITCH)
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name chip -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid chip -layer TopMetal2 -width 10.0 -spacing [expr {$strap_pitch / 2 - 10.0}] -pitch $strap_pitch \
    -offset [expr {$strap_pitch / 4}]
define_pdn_grid -name block -macro -cells shorelark_ere -grid_over_boundary
add_pdn_connect -grid block -layers {TopMetal1 TopMetal2}
pdngen

# Count the vias that join each supply to the block's pins
foreach net {VDD VSS} {
    set vias 0
    foreach swire [[$block findNet $net] getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia]} {
                continue
            }
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getBlockVia]
            }
            if {[[$via getBottomLayer] getName] eq "TopMetal1"} {
                incr vias
            }
        }
    }
    puts "abstract: $net joined to the block by $vias TopMetal2 vias"
    if {$vias == 0} {
        fail "no TopMetal2 strap reaches the block's $net pins"
    }
}

if {$failures} {
    error "abstract: $failures failures"
}
puts "abstract: PASS $::env(VIEWS_LEF)"
