# Rows around the macros

# The kit has no tap or end-cap cells, so only cut the rows out of each macro and its halo
cut_rows -halo_width_x 10 -halo_width_y 10
