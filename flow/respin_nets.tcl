# Nets of the respin

# Keep the nets that the metal-only respin rewires, so that repair neither buffers nor restructures them and
# the respin finds them by name. Without this the placement repair merged one port's RSP_HELD decode into
# its load and the net was gone.
set respin_nets {
    u_port0.u_context.status_resend u_port1.u_context.status_resend
    u_port0.u_context.response_held u_port1.u_context.response_held
    u_port0.u_context.result_srr u_port1.u_context.result_srr
    u_port0.u_context.found_read u_port1.u_context.found_read
    u_registers.status_write[0] u_registers.status_write[1]
    u_registers.status_read[0] u_registers.status_read[1]
}
set block [ord::get_db_block]
foreach name $respin_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 961 "Respin net $name is not in the netlist"
    }
    $net setDoNotTouch 1
}
puts "Respin nets: [llength $respin_nets] kept"
