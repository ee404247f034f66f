name,figure,value
shorelark_ere,bench_frame_cycles,268
shorelark_ere,cell_area_um2,1.98608e+06
shorelark_ere,core_area_um2,4.79484e+06
shorelark_ere,die_area_um2,4.89302e+06
shorelark_ere,excepted_endpoints,75082
shorelark_ere,exceptions,11
shorelark_ere,hold_slack_ns,0.04075
shorelark_ere,max_delays_ns,48.51
shorelark_ere,period_ns,8.51
shorelark_ere,power_mw,101.28
shorelark_ere,setup_slack_ns,0.464567
shorelark_ere,synth_cells,77365
shorelark_ere,timed_endpoints,132289
shorelark_ere,wire_length_um,7.43386e+06
shorelark_ere-respin,bench_frame_cycles,268
shorelark_ere-respin,cell_area_um2,1.98608e+06
shorelark_ere-respin,core_area_um2,4.79484e+06
shorelark_ere-respin,die_area_um2,4.89302e+06
shorelark_ere-respin,excepted_endpoints,75094
shorelark_ere-respin,exceptions,11
shorelark_ere-respin,hold_slack_ns,0.040765
shorelark_ere-respin,max_delays_ns,48.51
shorelark_ere-respin,period_ns,8.51
shorelark_ere-respin,power_mw,101.283
shorelark_ere-respin,setup_slack_ns,0.464566
shorelark_ere-respin,synth_cells,77375
shorelark_ere-respin,timed_endpoints,132297
shorelark_ere-respin,wire_length_um,7.43992e+06
shorelark_ere_125,bench_frame_cycles,268
shorelark_ere_125,cell_area_um2,1.9942e+06
shorelark_ere_125,core_area_um2,4.79484e+06
shorelark_ere_125,die_area_um2,4.89302e+06
shorelark_ere_125,excepted_endpoints,75082
shorelark_ere_125,exceptions,11
shorelark_ere_125,hold_slack_ns,0.047923
shorelark_ere_125,max_delays_ns,48
shorelark_ere_125,period_ns,8
shorelark_ere_125,power_mw,105.906
shorelark_ere_125,setup_slack_ns,0.163656
shorelark_ere_125,synth_cells,77853
shorelark_ere_125,timed_endpoints,132289
shorelark_ere_125,wire_length_um,7.30962e+06
shorelark_ere_125-respin,bench_frame_cycles,268
shorelark_ere_125-respin,cell_area_um2,1.9942e+06
shorelark_ere_125-respin,core_area_um2,4.79484e+06
shorelark_ere_125-respin,die_area_um2,4.89302e+06
shorelark_ere_125-respin,excepted_endpoints,75094
shorelark_ere_125-respin,exceptions,11
shorelark_ere_125-respin,hold_slack_ns,0.047944
shorelark_ere_125-respin,max_delays_ns,48
shorelark_ere_125-respin,period_ns,8
shorelark_ere_125-respin,power_mw,105.91
shorelark_ere_125-respin,setup_slack_ns,0.163675
shorelark_ere_125-respin,synth_cells,77296
shorelark_ere_125-respin,timed_endpoints,132297
shorelark_ere_125-respin,wire_length_um,7.31753e+06
