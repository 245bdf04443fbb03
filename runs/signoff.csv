name,figure,value,run
blowhole_duc,bench_core_cycles_per_sample,1,"release 1.2 layout at 7c4b000, 2026-12-26"
blowhole_duc,cell_area_um2,8100.91,"release 1.2 layout at 7c4b000, 2026-12-26"
blowhole_duc,core_area_um2,19317.9,"release 1.2 layout at 7c4b000, 2026-12-26"
blowhole_duc,die_area_um2,20388.7,"release 1.2 layout at 7c4b000, 2026-12-26"
blowhole_duc,excepted_endpoints,822,"release 1.2 layout at 7c4b000, 2026-12-26"
blowhole_duc,exceptions,26,"release 1.2 layout at 7c4b000, 2026-12-26"
blowhole_duc,hold_slack_ns,0.013015,"release 1.2 layout at 7c4b000, 2026-12-26"
blowhole_duc,max_delays_ns,15.5357,"release 1.2 layout at 7c4b000, 2026-12-26"
blowhole_duc,period_ns,0.941176,"release 1.2 layout at 7c4b000, 2026-12-26"
blowhole_duc,power_mw,90.8499,"release 1.2 layout at 7c4b000, 2026-12-26"
blowhole_duc,setup_slack_ns,0.038142,"release 1.2 layout at 7c4b000, 2026-12-26"
blowhole_duc,synth_cells,41013,"release 1.2 layout at 7c4b000, 2026-12-26"
blowhole_duc,timed_endpoints,56645,"release 1.2 layout at 7c4b000, 2026-12-26"
blowhole_duc,wire_length_um,247400,"release 1.2 layout at 7c4b000, 2026-12-26"
