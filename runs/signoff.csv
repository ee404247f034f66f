name,figure,value
shorelark_ere,bench_frame_cycles,268
shorelark_ere,cell_area_um2,2.003e+06
shorelark_ere,core_area_um2,4.79484e+06
shorelark_ere,die_area_um2,4.89302e+06
shorelark_ere,excepted_endpoints,74944
shorelark_ere,exceptions,11
shorelark_ere,hold_slack_ns,0.061947
shorelark_ere,max_delays_ns,48.51
shorelark_ere,period_ns,8.51
shorelark_ere,power_mw,99.5395
shorelark_ere,setup_slack_ns,0.407967
shorelark_ere,synth_cells,77602
shorelark_ere,timed_endpoints,132048
shorelark_ere,wire_length_um,7.38074e+06
shorelark_ere-respin,bench_frame_cycles,268
shorelark_ere-respin,cell_area_um2,2.003e+06
shorelark_ere-respin,core_area_um2,4.79484e+06
shorelark_ere-respin,die_area_um2,4.89302e+06
shorelark_ere-respin,excepted_endpoints,74956
shorelark_ere-respin,exceptions,11
shorelark_ere-respin,hold_slack_ns,0.061886
shorelark_ere-respin,max_delays_ns,48.51
shorelark_ere-respin,period_ns,8.51
shorelark_ere-respin,power_mw,99.5428
shorelark_ere-respin,setup_slack_ns,0.407526
shorelark_ere-respin,synth_cells,77386
shorelark_ere-respin,timed_endpoints,132056
shorelark_ere-respin,wire_length_um,7.38684e+06
shorelark_ere_125,bench_frame_cycles,268
shorelark_ere_125,cell_area_um2,1.98628e+06
shorelark_ere_125,core_area_um2,4.79484e+06
shorelark_ere_125,die_area_um2,4.89302e+06
shorelark_ere_125,excepted_endpoints,74944
shorelark_ere_125,exceptions,11
shorelark_ere_125,hold_slack_ns,0.073845
shorelark_ere_125,max_delays_ns,48
shorelark_ere_125,period_ns,8
shorelark_ere_125,power_mw,105.296
shorelark_ere_125,setup_slack_ns,0.344609
shorelark_ere_125,synth_cells,77467
shorelark_ere_125,timed_endpoints,132048
shorelark_ere_125,wire_length_um,7.31789e+06
shorelark_ere_125-respin,bench_frame_cycles,268
shorelark_ere_125-respin,cell_area_um2,1.98628e+06
shorelark_ere_125-respin,core_area_um2,4.79484e+06
shorelark_ere_125-respin,die_area_um2,4.89302e+06
shorelark_ere_125-respin,excepted_endpoints,74956
shorelark_ere_125-respin,exceptions,11
shorelark_ere_125-respin,hold_slack_ns,0.073845
shorelark_ere_125-respin,max_delays_ns,48
shorelark_ere_125-respin,period_ns,8
shorelark_ere_125-respin,power_mw,105.301
shorelark_ere_125-respin,setup_slack_ns,0.329989
shorelark_ere_125-respin,synth_cells,77357
shorelark_ere_125-respin,timed_endpoints,132056
shorelark_ere_125-respin,wire_length_um,7.32656e+06
