# Read-back of the netlist, parasitics and constraints

# Read one corner's libraries, the netlist, its parasitics and one mode's standalone constraints
foreach lib $::env(READ_LIBS) {
    read_liberty $lib
}
read_verilog $::env(READ_NETLIST)
link_design shorelark_ere
read_spef $::env(READ_SPEF)
read_sdc $::env(READ_SDC)

# Check the constraints. An input without a delay passes only where the mode bounds it by set_max_delay, as
# the asynchronous resets are.
check_setup -verbose -no_output_delay -multiple_clock -no_clock -unconstrained_endpoints -loops -generated_clocks
with_output_to_variable text { check_setup -verbose -no_input_delay }
foreach line [lrange [split $text \n] 1 end] {
    set name [string trim $line]
    if {$name eq ""} {
        continue
    }
    if {$name in $::env(READ_BOUNDED_INPUTS)} {
        puts "read-views: $name has no input delay and is bounded by set_max_delay"
    } else {
        puts "read-views: FAIL input $name has no input delay"
    }
}

# Time the block
report_checks -path_delay max -group_path_count 1
report_checks -path_delay min -group_path_count 1
puts "read-views: worst setup slack [format %.3f [worst_slack -max]] ns, worst hold slack [format %.3f [worst_slack -min]] ns"

# Sort the drivers without parasitics: a driver with no load has no wire to extract
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set unloaded 0
set loaded {}
foreach line [lrange [split $text \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
        continue
    }
    set pins [get_pins -quiet $name]
    if {[llength $pins]} {
        set net [get_nets -quiet -of_objects $pins]
    } else {
        set net [get_nets -quiet $name]
    }
    # Count an output pin without a net, as on every spare gate, without asking for its loads
    if {$net eq "" || $net eq "NULL"} {
        incr unloaded
        continue
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads]} {
        lappend loaded $name
    } else {
        incr unloaded
    }
}
puts "read-views: $unloaded drivers without parasitics drive nothing"
foreach name $loaded {
    puts "read-views: FAIL $name drives a load but has no parasitics"
}
