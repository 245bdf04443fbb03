name,figure,value
blowhole_duc,bench_core_cycles_per_sample,1
blowhole_duc,cell_area_um2,7945.24
blowhole_duc,core_area_um2,19317.9
blowhole_duc,die_area_um2,20388.7
blowhole_duc,excepted_endpoints,822
blowhole_duc,exceptions,26
blowhole_duc,hold_slack_ns,0.004108
blowhole_duc,max_delays_ns,15.5357
blowhole_duc,period_ns,0.941176
blowhole_duc,power_mw,90.7112
blowhole_duc,setup_slack_ns,0.038227
blowhole_duc,synth_cells,40981
blowhole_duc,timed_endpoints,56645
blowhole_duc,wire_length_um,244328
