# Cell list of a stage

read_db $::env(STAGE_ODB)
set out [open $::env(CELL_LIST) w]
foreach inst [[ord::get_db_block] getInsts] {
    puts $out "[$inst getName] [[$inst getMaster] getName]"
}
close $out
