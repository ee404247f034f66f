# First global route of the tree stage's layout at one gcell grid origin, for comparing global routers on
# the same placement. GRT_ODB reads the stage's database (and writes it as GRT_DEF_OUT when given);
# GRT_DEF reads that DEF with the technology, cell and SRAM LEFs in GRT_LEFS. Layers and capacity
# adjustments are the flow's.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
if {[info exists ::env(GRT_ODB)]} {
    foreach lib $::env(GRT_LIBS) {
        read_liberty $lib
    }
    read_db $::env(GRT_ODB)
    read_sdc $::env(GRT_SDC)
    if {[info exists ::env(GRT_DEF_OUT)]} {
        write_def $::env(GRT_DEF_OUT)
    }
} else {
    foreach lef $::env(GRT_LEFS) {
        read_lef $lef
    }
    read_liberty [lindex $::env(GRT_LIBS) 0]
    read_def $::env(GRT_DEF)
}
source $platform/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(GRT_CAPACITY_TCL)
if {[info exists ::env(GRT_ODB)]} {
    pin_access
}
global_route -congestion_report_file $::env(GRT_REPORT) -congestion_iterations 30 \
    -grid_origin $::env(GRT_ORIGIN) -allow_congestion -verbose
