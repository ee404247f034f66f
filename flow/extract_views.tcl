# Parasitics of a revision

# Read the kit's layers, the cells and the SRAMs, then the routed layout
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(VIEWS_DEF)

# Extract once with the platform's rules; each corner scales the capacitance of this file
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(VIEWS_SPEF)
