# Power grid

# Join the cells' rails and the SRAMs' array and periphery supplies to the block's two nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Feed the rails from TopMetal1 straps, which become the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 20.0 -spacing 10.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Run Metal5 straps over rows and macros alike, each centred between two rails. Metal5 lies parallel to
# the rails, so a strap over a rail would cut that rail's via stacks to TopMetal1 along its whole length
# (PDN-0179). A pair every ten rows leaves about 86% of the Metal5 tracks, the only signal layer over a macro.
set row_height 3.78
set strap_width 2.0
add_pdn_stripe -grid core -layer Metal5 -width $strap_width -spacing [expr {$row_height - $strap_width}] \
    -pitch [expr {10 * $row_height}] -offset [expr {$row_height / 2}]
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Join each SRAM's Metal4 supply pins to the Metal5 straps that cross them
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} -halo {10 10 10 10} -grid_over_boundary
add_pdn_connect -grid sram -layers {Metal4 Metal5}
