# Limits of the routed repair

# Aim the routed repair at 0.88 ns of slew in place of the design rule's 1.0 ns. Its extraction reads about
# 12% less wire capacitance than sign-off's slow corner, and it mends only what is over the limit, so a flop
# on 160 fF met 1.0 ns there and reached 1.06 ns at sign-off. Placement keeps at most 1.0 ns (the layout
# constraints say where), since a tighter limit there added slew buffers that legalization moved over 300 um.
set_max_transition 0.88 [current_design]

# Let the routed repair buffer the nets that the respin rewires. They are kept from placement on so that no
# repair restructures them, but a buffer leaves the driver on the named net, where the respin finds it, and
# without one a kept nor2 drove 360 um at 1.18 ns of slew in the 125 MHz grade.
foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch] && [regexp {^u_(port[01]\.u_context|registers)\.} [$net getName]]} {
        $net setDoNotTouch 0
    }
}
