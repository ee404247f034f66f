# Register ring ports

# Drive and load the ring
set ring_budget [dict get {func 18.0 shift 10.0} $sdc_mode]
set ring_inputs [get_ports {ring_in_*}]
set ring_outputs [get_ports {ring_out_*}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $ring_inputs
set_load 0.020 $ring_outputs

# Budget the daisy chain from the mean ring clock arrival
set outside [at_mean_arrival ring_clk]
set_input_delay {*}$outside -max $ring_budget $ring_inputs
set_input_delay {*}$outside -min 0.0 $ring_inputs
set_output_delay {*}$outside -max $ring_budget $ring_outputs
set_output_delay {*}$outside -min 0.0 $ring_outputs
