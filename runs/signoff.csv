name,figure,value
shorelark_ere,bench_frame_cycles,268
shorelark_ere,cell_area_um2,2.002e+06
shorelark_ere,core_area_um2,4.79484e+06
shorelark_ere,die_area_um2,4.89302e+06
shorelark_ere,excepted_endpoints,36710
shorelark_ere,exceptions,11
shorelark_ere,hold_slack_ns,0.033758
shorelark_ere,max_delays_ns,48.51
shorelark_ere,period_ns,8.51
shorelark_ere,power_mw,99.1858
shorelark_ere,setup_slack_ns,0.295785
shorelark_ere,synth_cells,77537
shorelark_ere,timed_endpoints,132356
shorelark_ere,wire_length_um,7.33129e+06
shorelark_ere-respin,bench_frame_cycles,268
shorelark_ere-respin,cell_area_um2,2.002e+06
shorelark_ere-respin,core_area_um2,4.79484e+06
shorelark_ere-respin,die_area_um2,4.89302e+06
shorelark_ere-respin,excepted_endpoints,36722
shorelark_ere-respin,exceptions,11
shorelark_ere-respin,hold_slack_ns,0.034655
shorelark_ere-respin,max_delays_ns,48.51
shorelark_ere-respin,period_ns,8.51
shorelark_ere-respin,power_mw,99.192
shorelark_ere-respin,setup_slack_ns,0.295461
shorelark_ere-respin,synth_cells,78333
shorelark_ere-respin,timed_endpoints,132364
shorelark_ere-respin,wire_length_um,7.34027e+06
shorelark_ere_125,bench_frame_cycles,268
shorelark_ere_125,cell_area_um2,1.9953e+06
shorelark_ere_125,core_area_um2,4.79484e+06
shorelark_ere_125,die_area_um2,4.89302e+06
shorelark_ere_125,excepted_endpoints,36710
shorelark_ere_125,exceptions,11
shorelark_ere_125,hold_slack_ns,0.063805
shorelark_ere_125,max_delays_ns,48
shorelark_ere_125,period_ns,8
shorelark_ere_125,power_mw,105.515
shorelark_ere_125,setup_slack_ns,0.698741
shorelark_ere_125,synth_cells,77498
shorelark_ere_125,timed_endpoints,132356
shorelark_ere_125,wire_length_um,7.41342e+06
shorelark_ere_125-respin,bench_frame_cycles,268
shorelark_ere_125-respin,cell_area_um2,1.9953e+06
shorelark_ere_125-respin,core_area_um2,4.79484e+06
shorelark_ere_125-respin,die_area_um2,4.89302e+06
shorelark_ere_125-respin,excepted_endpoints,36722
shorelark_ere_125-respin,exceptions,11
shorelark_ere_125-respin,hold_slack_ns,0.063805
shorelark_ere_125-respin,max_delays_ns,48
shorelark_ere_125-respin,period_ns,8
shorelark_ere_125-respin,power_mw,105.518
shorelark_ere_125-respin,setup_slack_ns,0.698624
shorelark_ere_125-respin,synth_cells,77483
shorelark_ere_125-respin,timed_endpoints,132364
shorelark_ere_125-respin,wire_length_um,7.42e+06
