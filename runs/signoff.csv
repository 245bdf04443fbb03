name,figure,value,run
blowhole_duc,bench_core_cycles_per_sample,1,"closure at 6ac2ea0, 2026-12-25"
blowhole_duc,cell_area_um2,7950.79,"closure at 6ac2ea0, 2026-12-25"
blowhole_duc,core_area_um2,19317.9,"closure at 6ac2ea0, 2026-12-25"
blowhole_duc,die_area_um2,20388.7,"closure at 6ac2ea0, 2026-12-25"
blowhole_duc,excepted_endpoints,822,"closure at 6ac2ea0, 2026-12-25"
blowhole_duc,exceptions,26,"closure at 6ac2ea0, 2026-12-25"
blowhole_duc,hold_slack_ns,0.010284,"closure at 6ac2ea0, 2026-12-25"
blowhole_duc,max_delays_ns,15.5357,"closure at 6ac2ea0, 2026-12-25"
blowhole_duc,period_ns,0.941176,"closure at 6ac2ea0, 2026-12-25"
blowhole_duc,power_mw,90.8071,"closure at 6ac2ea0, 2026-12-25"
blowhole_duc,setup_slack_ns,0.041347,"closure at 6ac2ea0, 2026-12-25"
blowhole_duc,synth_cells,40980,"closure at 6ac2ea0, 2026-12-25"
blowhole_duc,timed_endpoints,56645,"closure at 6ac2ea0, 2026-12-25"
blowhole_duc,wire_length_um,243709,"closure at 6ac2ea0, 2026-12-25"
