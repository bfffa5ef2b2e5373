name,figure,value
kingsnake_hbe,bench_cycles_per_pixel,2
kingsnake_hbe,cell_area_um2,8192.62
kingsnake_hbe,core_area_um2,30670.1
kingsnake_hbe,die_area_um2,50104.7
kingsnake_hbe,excepted_endpoints,0
kingsnake_hbe,exceptions,4
kingsnake_hbe,hold_slack_ns,0.007925
kingsnake_hbe,period_ns,0.888
kingsnake_hbe,power_mw,64.2115
kingsnake_hbe,setup_slack_ns,0.030864
kingsnake_hbe,synth_cells,40724
kingsnake_hbe,timed_endpoints,49566
kingsnake_hbe,wire_length_um,391905
kingsnake_hbe_i3,bench_cycles_per_pixel,2
kingsnake_hbe_i3,cell_area_um2,10359
kingsnake_hbe_i3,core_area_um2,61726.9
kingsnake_hbe_i3,die_area_um2,63902.7
kingsnake_hbe_i3,excepted_endpoints,0
kingsnake_hbe_i3,exceptions,4
kingsnake_hbe_i3,hold_slack_ns,0.007657
kingsnake_hbe_i3,period_ns,0.888
kingsnake_hbe_i3,power_mw,80.0087
kingsnake_hbe_i3,setup_slack_ns,0.020541
kingsnake_hbe_i3,synth_cells,52953
kingsnake_hbe_i3,timed_endpoints,62852
kingsnake_hbe_i3,wire_length_um,501727
