# Power grid

# Join the cells' rails and the SRAMs' array and periphery supplies to the block's two nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Feed the block from TopMetal1 straps, which become its supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 20.0 -spacing 10.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Cross each SRAM's Metal4 supply pins with Metal5 at least three times, and tie them up to TopMetal1.
# Metal5 stays off the rows, because the Metal1 to TopMetal1 via stacks cannot pass a Metal5 stripe there
# (PDN-0179). A pair every 37.8 um still leaves 85% of the Metal5 tracks, the only signal layer over a macro.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} -halo {10 10 10 10} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 37.8 -offset 15.0 -spacing 3.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
