# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap each flop for its mux-D twin under the same name. The twin has two more pins, which swapMaster
# refuses, so the flop is rebuilt in place with its nets.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^sg13g2_dfrbpq_(\d)$} $master_name -> drive]} {
        continue
    }
    set scan_master [$db findMaster sg13g2_sdfrbpq_$drive]
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    set status [$inst getPlacementStatus]
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SCE] connect $scan_enable
    if {$status ne "NONE"} {
        $flop setOrient $orient
        $flop setLocation $x $y
        $flop setPlacementStatus $status
    }
    incr swapped
}
puts "Swapped $swapped flops for sg13g2_sdfrbpq flops"

# Stop if a plain flop is left
foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_df} [[$inst getMaster] getName]]} {
        utl::error FLW 921 "Flop [$inst getName] has no scan twin"
    }
}
