name,figure,value,run
blowhole_duc,bench_core_cycles_per_sample,1,"Release 1.9 layout"
blowhole_duc,cell_area_um2,8100.91,"Release 1.9 layout"
blowhole_duc,core_area_um2,19317.9,"Release 1.9 layout"
blowhole_duc,die_area_um2,20388.7,"Release 1.9 layout"
blowhole_duc,excepted_endpoints,822,"Release 1.9 layout"
blowhole_duc,exceptions,26,"Release 1.9 layout"
blowhole_duc,hold_slack_ns,0.013015,"Release 1.9 layout"
blowhole_duc,max_delays_ns,15.5357,"Release 1.9 layout"
blowhole_duc,period_ns,0.941176,"Release 1.9 layout"
blowhole_duc,power_mw,90.8499,"Release 1.9 layout"
blowhole_duc,setup_slack_ns,0.038142,"Release 1.9 layout"
blowhole_duc,synth_cells,40980,"Release 1.9 layout"
blowhole_duc,timed_endpoints,56645,"Release 1.9 layout"
blowhole_duc,wire_length_um,247409,"Release 1.9 layout"
