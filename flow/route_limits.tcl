# Limits of the routed repair

# Aim the routed repair at 0.88 ns of slew in place of the design rule's 1.0 ns. Its extraction reads about
# 12% less wire capacitance than sign-off's slow corner, and it mends only what is over the limit, so a flop
# on 160 fF met 1.0 ns there and reached 1.06 ns at sign-off. Earlier stages keep 1.0 ns with the repair's
# 15% margin, since a tighter limit there added slew buffers that legalization moved over 300 um.
set_max_transition 0.88 [current_design]
