name,figure,value
kingsnake_hbe,bench_cycles_per_pixel,2
kingsnake_hbe,cell_area_um2,8557.83
kingsnake_hbe,core_area_um2,30670.1
kingsnake_hbe,die_area_um2,50104.7
kingsnake_hbe,excepted_endpoints,0
kingsnake_hbe,exceptions,4
kingsnake_hbe,hold_slack_ns,0.008514
kingsnake_hbe,period_ns,0.888
kingsnake_hbe,power_mw,44.1798
kingsnake_hbe,setup_slack_ns,0.059363
kingsnake_hbe,synth_cells,43170
kingsnake_hbe,timed_endpoints,48558
kingsnake_hbe,wire_length_um,414852
kingsnake_hbe_1250mhz,bench_cycles_per_pixel,2
kingsnake_hbe_1250mhz,cell_area_um2,8557.83
kingsnake_hbe_1250mhz,core_area_um2,30670.1
kingsnake_hbe_1250mhz,die_area_um2,50104.7
kingsnake_hbe_1250mhz,excepted_endpoints,0
kingsnake_hbe_1250mhz,exceptions,4
kingsnake_hbe_1250mhz,hold_slack_ns,0.008514
kingsnake_hbe_1250mhz,period_ns,0.8
kingsnake_hbe_1250mhz,power_mw,46.5001
kingsnake_hbe_1250mhz,setup_slack_ns,0.020154
kingsnake_hbe_1250mhz,synth_cells,43170
kingsnake_hbe_1250mhz,timed_endpoints,48558
kingsnake_hbe_1250mhz,wire_length_um,414852
kingsnake_hbe_i3,bench_cycles_per_pixel,2
kingsnake_hbe_i3,cell_area_um2,11058.4
kingsnake_hbe_i3,core_area_um2,61726.9
kingsnake_hbe_i3,die_area_um2,63902.7
kingsnake_hbe_i3,excepted_endpoints,0
kingsnake_hbe_i3,exceptions,4
kingsnake_hbe_i3,hold_slack_ns,0.008755
kingsnake_hbe_i3,period_ns,0.888
kingsnake_hbe_i3,power_mw,55.4899
kingsnake_hbe_i3,setup_slack_ns,0.06503
kingsnake_hbe_i3,synth_cells,57214
kingsnake_hbe_i3,timed_endpoints,61980
kingsnake_hbe_i3,wire_length_um,536233
kingsnake_hbe_w512,bench_cycles_per_pixel,2
kingsnake_hbe_w512,cell_area_um2,8503.41
kingsnake_hbe_w512,core_area_um2,33448.9
kingsnake_hbe_w512,die_area_um2,35066.4
kingsnake_hbe_w512,excepted_endpoints,0
kingsnake_hbe_w512,exceptions,4
kingsnake_hbe_w512,hold_slack_ns,0.007877
kingsnake_hbe_w512,period_ns,0.888
kingsnake_hbe_w512,power_mw,43.6015
kingsnake_hbe_w512,setup_slack_ns,0.040315
kingsnake_hbe_w512,synth_cells,42759
kingsnake_hbe_w512,timed_endpoints,48058
kingsnake_hbe_w512,wire_length_um,380621
