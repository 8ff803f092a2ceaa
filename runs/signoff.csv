name,figure,value
vtx_chip,bench_two_link_fps,81.58
vtx_chip,cell_area_um2,472586
vtx_chip,core_area_um2,6.13944e+06
vtx_chip,die_area_um2,1.024e+07
vtx_chip,excepted_endpoints,542
vtx_chip,exceptions,26
vtx_chip,hold_slack_ns,0.05541
vtx_chip,max_delays_ns,8.695
vtx_chip,period_ns,8.695
vtx_chip,power_mw,144.464
vtx_chip,setup_slack_ns,0.136479
vtx_chip,synth_cells,17666
vtx_chip,timed_endpoints,21435
vtx_chip,wire_length_um,3.2843e+06
vtx_chip_eco,bench_two_link_fps,81.58
vtx_chip_eco,cell_area_um2,478782
vtx_chip_eco,core_area_um2,6.13944e+06
vtx_chip_eco,die_area_um2,1.024e+07
vtx_chip_eco,excepted_endpoints,542
vtx_chip_eco,exceptions,26
vtx_chip_eco,hold_slack_ns,0.055493
vtx_chip_eco,max_delays_ns,8.695
vtx_chip_eco,period_ns,8.695
vtx_chip_eco,power_mw,144.943
vtx_chip_eco,setup_slack_ns,0.13544
vtx_chip_eco,synth_cells,17945
vtx_chip_eco,timed_endpoints,21720
vtx_chip_eco,wire_length_um,3.36148e+06
vtx_chip_metal,bench_two_link_fps,81.58
vtx_chip_metal,cell_area_um2,478782
vtx_chip_metal,core_area_um2,6.13944e+06
vtx_chip_metal,die_area_um2,1.024e+07
vtx_chip_metal,excepted_endpoints,542
vtx_chip_metal,exceptions,26
vtx_chip_metal,hold_slack_ns,0.055494
vtx_chip_metal,max_delays_ns,8.695
vtx_chip_metal,period_ns,8.695
vtx_chip_metal,power_mw,144.95
vtx_chip_metal,setup_slack_ns,0.135604
vtx_chip_metal,synth_cells,17978
vtx_chip_metal,timed_endpoints,21745
vtx_chip_metal,wire_length_um,3.36995e+06
vtx_lane,bench_two_link_fps,81.58
vtx_lane,cell_area_um2,111825
vtx_lane,core_area_um2,193212
vtx_lane,die_area_um2,212503
vtx_lane,excepted_endpoints,2198
vtx_lane,exceptions,34
vtx_lane,hold_slack_ns,0.044112
vtx_lane,max_delays_ns,8.695
vtx_lane,period_ns,8.695
vtx_lane,power_mw,2.5791
vtx_lane,setup_slack_ns,0.492414
vtx_lane,synth_cells,4641
vtx_lane,timed_endpoints,6179
vtx_lane,wire_length_um,232209
