# Link layer ports

# Drive and load the link side
set link_budget [dict get {func 3.4 shift 10.0} $sdc_mode]
set link_inputs [get_ports -filter "direction == input" {p0_link_* p1_link_*}]
set link_outputs [get_ports -filter "direction == output" {p0_link_* p1_link_*}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $link_inputs
set_load 0.010 $link_outputs

# Budget the abutting link layer from the mean clock arrival
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max $link_budget $link_inputs
set_input_delay {*}$outside -min 0.0 $link_inputs
set_output_delay {*}$outside -max $link_budget $link_outputs
set_output_delay {*}$outside -min 0.0 $link_outputs
