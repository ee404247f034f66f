name,figure,value
shorelark_ere,bench_frame_cycles,268
shorelark_ere,cell_area_um2,1.99516e+06
shorelark_ere,core_area_um2,4.79484e+06
shorelark_ere,die_area_um2,4.89302e+06
shorelark_ere,excepted_endpoints,35268
shorelark_ere,exceptions,12
shorelark_ere,hold_slack_ns,0.080733
shorelark_ere,max_delays_ns,48.51
shorelark_ere,period_ns,8.51
shorelark_ere,power_mw,103.811
shorelark_ere,setup_slack_ns,0.80502
shorelark_ere,synth_cells,78182
shorelark_ere,timed_endpoints,109476
shorelark_ere,wire_length_um,6.97783e+06
