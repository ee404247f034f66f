name,figure,value
shorelark_ere,bench_frame_cycles,268
shorelark_ere,cell_area_um2,1.99832e+06
shorelark_ere,core_area_um2,4.79484e+06
shorelark_ere,die_area_um2,4.89302e+06
shorelark_ere,excepted_endpoints,75280
shorelark_ere,exceptions,11
shorelark_ere,hold_slack_ns,0.076085
shorelark_ere,max_delays_ns,48.51
shorelark_ere,period_ns,8.51
shorelark_ere,power_mw,99.6935
shorelark_ere,setup_slack_ns,0.469607
shorelark_ere,synth_cells,77844
shorelark_ere,timed_endpoints,132636
shorelark_ere,wire_length_um,7.45509e+06
shorelark_ere-respin,bench_frame_cycles,268
shorelark_ere-respin,cell_area_um2,1.99832e+06
shorelark_ere-respin,core_area_um2,4.79484e+06
shorelark_ere-respin,die_area_um2,4.89302e+06
shorelark_ere-respin,excepted_endpoints,75292
shorelark_ere-respin,exceptions,11
shorelark_ere-respin,hold_slack_ns,0.076085
shorelark_ere-respin,max_delays_ns,48.51
shorelark_ere-respin,period_ns,8.51
shorelark_ere-respin,power_mw,99.701
shorelark_ere-respin,setup_slack_ns,0.469451
shorelark_ere-respin,synth_cells,77765
shorelark_ere-respin,timed_endpoints,132644
shorelark_ere-respin,wire_length_um,7.46454e+06
shorelark_ere_125,bench_frame_cycles,268
shorelark_ere_125,cell_area_um2,1.99712e+06
shorelark_ere_125,core_area_um2,4.79484e+06
shorelark_ere_125,die_area_um2,4.89302e+06
shorelark_ere_125,excepted_endpoints,75280
shorelark_ere_125,exceptions,11
shorelark_ere_125,hold_slack_ns,0.049031
shorelark_ere_125,max_delays_ns,48
shorelark_ere_125,period_ns,8
shorelark_ere_125,power_mw,106.316
shorelark_ere_125,setup_slack_ns,0.241056
shorelark_ere_125,synth_cells,77532
shorelark_ere_125,timed_endpoints,132636
shorelark_ere_125,wire_length_um,7.3701e+06
shorelark_ere_125-respin,bench_frame_cycles,268
shorelark_ere_125-respin,cell_area_um2,1.99712e+06
shorelark_ere_125-respin,core_area_um2,4.79484e+06
shorelark_ere_125-respin,die_area_um2,4.89302e+06
shorelark_ere_125-respin,excepted_endpoints,75292
shorelark_ere_125-respin,exceptions,11
shorelark_ere_125-respin,hold_slack_ns,0.049143
shorelark_ere_125-respin,max_delays_ns,48
shorelark_ere_125-respin,period_ns,8
shorelark_ere_125-respin,power_mw,106.319
shorelark_ere_125-respin,setup_slack_ns,0.130435
shorelark_ere_125-respin,synth_cells,77590
shorelark_ere_125-respin,timed_endpoints,132644
shorelark_ere_125-respin,wire_length_um,7.38005e+06
