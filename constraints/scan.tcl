# Scan ports

# Drive and load the test pins
set scan_budget [dict get {func 4.3 shift 10.0} $sdc_mode]
set scan_inputs [get_ports {scan_en scan_mode scan_in*}]
set scan_outputs [get_ports {scan_out*}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $scan_inputs
set_load 0.010 $scan_outputs

# Budget chains 0 to 6 and scan_mode from the main clock
set outside [at_mean_arrival clk]
set clk_scan_inputs [get_ports {scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$outside -max $scan_budget $clk_scan_inputs
set_input_delay {*}$outside -min 0.0 $clk_scan_inputs
set_output_delay {*}$outside -max $scan_budget $clk_scan_outputs
set_output_delay {*}$outside -min 0.0 $clk_scan_outputs

# Budget chain 7 from the ring clock, whose flops it holds
set outside [at_mean_arrival ring_clk]
set ring_chain_input [get_ports {scan_in[7]}]
set ring_chain_output [get_ports {scan_out[7]}]
set_input_delay {*}$outside -max $scan_budget $ring_chain_input
set_input_delay {*}$outside -min 0.0 $ring_chain_input
set_output_delay {*}$outside -max $scan_budget $ring_chain_output
set_output_delay {*}$outside -min 0.0 $ring_chain_output

# Budget scan_en in shift from both clocks, so that its paths to the scan flops and clock gates of each clock
# are timed for setup and hold within that clock. Launched from clk alone, its paths to chain 7 would cross
# into ring_clk, which has no hold check. In func, where scan_en stays at 0, it is budgeted from clk alone,
# since a launch from ring_clk would meet the crossing's bound of one clk period without clock latency.
set scan_en_clocks [dict get {func {clk} shift {clk ring_clk}} $sdc_mode]
foreach clock $scan_en_clocks {
    set outside [at_mean_arrival $clock]
    set_input_delay {*}$outside -max $scan_budget -add_delay [get_ports scan_en]
    set_input_delay {*}$outside -min 0.0 -add_delay [get_ports scan_en]
}
