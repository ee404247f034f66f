# Crossings between clk and ring_clk

# The ring node and the register file meet through a request and acknowledge handshake, each line into a
# two-flop synchronizer, with address and data held still while the request is up. One period of the main
# clock bounds every such path, with the clock latencies left out because the two clocks have no phase.
set crossing_bound [expr {min($clk_period, $ring_clk_period)}]

# Bound the acknowledge and read data from the register file into the ring node
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Bound the request, address and write data from the ring node into the register file
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Drop hold into the ring clock, as an asynchronous clock has no edge to hold against
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Drop hold into the main clock, as an asynchronous clock has no edge to hold against
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
