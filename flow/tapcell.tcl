# Rows around the macros

# The kit has no tap or end-cap cells, so only cut the rows out of each macro and its halo
cut_rows -halo_width_x 10 -halo_width_y 10

# The macro placer draws a soft blockage around each macro's halo, and two more across port 0's window
# channel, out to its middle, which the legalizer keeps every cell out of. Repair adds buffers of the windows'
# write data there, and the legalizer moved them over 300 um to the channel's east end: 31 cells in the 125 MHz
# grade of release 1.3 and 53 in the 117.5 MHz grade of release 1.7. Drop each blockage that reaches beyond its
# macro's halo.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round(10 * $dbu)}]
set dropped 0
foreach blockage [$block getBlockages] {
    set inst [$blockage getInstance]
    if {$inst eq "NULL" || ![$blockage isSoft]} {
        continue
    }
    set box [$blockage getBBox]
    set macro [$inst getBBox]
    if {[$box xMin] < [$macro xMin] - $halo || [$box yMin] < [$macro yMin] - $halo ||
            [$box xMax] > [$macro xMax] + $halo || [$box yMax] > [$macro yMax] + $halo} {
        puts [format "Dropped the soft blockage of %s from (%.2f, %.2f) to (%.2f, %.2f)" [$inst getName] \
            [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        odb::dbBlockage_destroy $blockage
        incr dropped
    }
}
puts "Soft blockages beyond a macro's halo dropped: $dropped"
