name,figure,value
shorelark_ere,bench_frame_cycles,268
shorelark_ere,cell_area_um2,1.97107e+06
shorelark_ere,core_area_um2,4.79484e+06
shorelark_ere,die_area_um2,4.89302e+06
shorelark_ere,excepted_endpoints,36340
shorelark_ere,exceptions,12
shorelark_ere,hold_slack_ns,0.051896
shorelark_ere,max_delays_ns,48.51
shorelark_ere,period_ns,8.51
shorelark_ere,power_mw,99.2838
shorelark_ere,setup_slack_ns,0.615117
shorelark_ere,synth_cells,77152
shorelark_ere,timed_endpoints,112608
shorelark_ere,wire_length_um,7.50387e+06
shorelark_ere-respin,bench_frame_cycles,268
shorelark_ere-respin,cell_area_um2,1.97107e+06
shorelark_ere-respin,core_area_um2,4.79484e+06
shorelark_ere-respin,die_area_um2,4.89302e+06
shorelark_ere-respin,excepted_endpoints,36352
shorelark_ere-respin,exceptions,12
shorelark_ere-respin,hold_slack_ns,0.051896
shorelark_ere-respin,max_delays_ns,48.51
shorelark_ere-respin,period_ns,8.51
shorelark_ere-respin,power_mw,99.2856
shorelark_ere-respin,setup_slack_ns,0.615064
shorelark_ere-respin,synth_cells,77312
shorelark_ere-respin,timed_endpoints,112616
shorelark_ere-respin,wire_length_um,7.50834e+06
shorelark_ere_125,bench_frame_cycles,268
shorelark_ere_125,cell_area_um2,1.98641e+06
shorelark_ere_125,core_area_um2,4.79484e+06
shorelark_ere_125,die_area_um2,4.89302e+06
shorelark_ere_125,excepted_endpoints,36340
shorelark_ere_125,exceptions,12
shorelark_ere_125,hold_slack_ns,0.050425
shorelark_ere_125,max_delays_ns,48
shorelark_ere_125,period_ns,8
shorelark_ere_125,power_mw,105.369
shorelark_ere_125,setup_slack_ns,0.254571
shorelark_ere_125,synth_cells,79181
shorelark_ere_125,timed_endpoints,112610
shorelark_ere_125,wire_length_um,7.3385e+06
shorelark_ere_125-respin,bench_frame_cycles,268
shorelark_ere_125-respin,cell_area_um2,1.98641e+06
shorelark_ere_125-respin,core_area_um2,4.79484e+06
shorelark_ere_125-respin,die_area_um2,4.89302e+06
shorelark_ere_125-respin,excepted_endpoints,36352
shorelark_ere_125-respin,exceptions,12
shorelark_ere_125-respin,hold_slack_ns,0.050484
shorelark_ere_125-respin,max_delays_ns,48
shorelark_ere_125-respin,period_ns,8
shorelark_ere_125-respin,power_mw,105.372
shorelark_ere_125-respin,setup_slack_ns,0.254397
shorelark_ere_125-respin,synth_cells,76760
shorelark_ere_125-respin,timed_endpoints,112618
shorelark_ere_125-respin,wire_length_um,7.34288e+06
