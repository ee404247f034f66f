# Layout picture

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_lef $sram/lef/$macro.lef
}
read_def $::env(LAYOUT_DEF)

# Leave out the supply nets, whose straps would hide the cells and macros, and the fill cells
save_image -resolution 2.0 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option [list "Instances/Physical/Fill cell" false] \
    $::env(IMAGE)
