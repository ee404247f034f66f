# Limits of the routed repair

# Aim the routed repair at 0.88 ns of slew in place of the design rule's 1.0 ns. Its extraction reads about
# 12% less wire capacitance than sign-off's slow corner, and it mends only what is over the limit, so a flop
# on 160 fF met 1.0 ns there and reached 1.06 ns at sign-off. Placement keeps at most 1.0 ns (the layout
# constraints say where), since a tighter limit there added slew buffers that legalization moved over 300 um.
set_max_transition 0.88 [current_design]

# Let the routed repair buffer the nets that the respin rewires. They are kept from placement on so that no
# repair restructures them, but a buffer leaves the driver on the named net, where the respin finds it, and
# without one a kept nor2 drove 360 um at 1.18 ns of slew in the 125 MHz grade. Give each of them 40 fF more
# load here, about the 150 um of wire that the respin's spares add to such a net, so that the repair leaves
# its driver room for them: on release 1.7's 125 MHz base the ECO took u_registers.status_read[1], which a
# nor2b_1 drove over 150 um, to 306 um and 1.0 ns of slew, which no cut of its own can mend since its loads
# lie beside the driver.
foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch] && [regexp {^u_(port[01]\.u_context|registers)\.} [$net getName]]} {
        $net setDoNotTouch 0
        set_load 0.04 [get_nets [$net getName]]
    }
}
