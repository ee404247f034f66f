# Resets

# Drive the reset ports
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {rst_n ring_rst_n}]

# Bound rst_n by one main clock period, because it asserts asynchronously and its release reaches the flops through a reset synchronizer
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# Drop hold from rst_n, which has no clock of its own
set_false_path -hold -from [get_ports rst_n]
# Bound ring_rst_n by one ring clock period, because it asserts asynchronously and its release reaches the flops through a reset synchronizer
set_max_delay $ring_clk_period -ignore_clock_latency -from [get_ports ring_rst_n]
# Drop hold from ring_rst_n, which has no clock of its own
set_false_path -hold -from [get_ports ring_rst_n]
