# Respin net queries

# Find an existing net by its RTL name, in which the database escapes the brackets
proc existing_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    if {$net eq "NULL"} {
        set net [$block findNet $name]
    }
    if {$net eq "NULL"} {
        utl::error ECO 2 "The base has no net $name"
    }
    return $net
}

# Find the register behind a named net, through any buffers on its output
proc register_of {name} {
    set net [existing_net $name]
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        if {[$driver findITerm CLK] ne "NULL"} {
            return $driver
        }
        if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    utl::error ECO 3 "No register drives $name"
}

# Find the stage register bit that a named gate output reads directly, through buffers and inverters. Exactly
# one input of the gate must come from a register of the stage, so a stage that synthesis or the RTL changed
# stops the ECO rather than wiring another bit.
proc stage_field_net {name stage} {
    set net [existing_net $name]
    set gate "NULL"
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set gate [$iterm getInst]
        }
    }
    if {$gate eq "NULL"} {
        utl::error ECO 5 "No gate drives $name"
    }
    set pattern "^[string map {. \\.} $stage]\\\\?\\\[(\\d+)\\\\?\\\]"
    set found {}
    foreach iterm [$gate getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set input [$iterm getNet]
        for {set depth 0} {$depth < 8} {incr depth} {
            set driver "NULL"
            foreach term [$input getITerms] {
                if {[$term isOutputSignal]} {
                    set driver [$term getInst]
                }
            }
            if {$driver eq "NULL"} {
                break
            }
            if {[$driver findITerm CLK] ne "NULL"} {
                if {[regexp $pattern [$driver getName] -> bit]} {
                    lappend found [list $bit [[$driver findITerm Q] getNet] [[$iterm getMTerm] getName]]
                }
                break
            }
            if {![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
                break
            }
            set input [[$driver findITerm A] getNet]
        }
    }
    if {[llength $found] != 1} {
        utl::error ECO 6 "The gate of $name reads [llength $found] bits of $stage, not one: $found"
    }
    lassign [lindex $found 0] bit field pin
    puts "ECO: $name reads $stage\[$bit\] on pin $pin of [[$gate getMaster] getName] [$gate getName]"
    return $field
}
