name,figure,value
kingsnake_hbe,bench_cycles_per_pixel,2
kingsnake_hbe,cell_area_um2,8067.96
kingsnake_hbe,core_area_um2,30670.1
kingsnake_hbe,die_area_um2,50104.7
kingsnake_hbe,excepted_endpoints,0
kingsnake_hbe,exceptions,4
kingsnake_hbe,hold_slack_ns,0.007504
kingsnake_hbe,period_ns,0.888
kingsnake_hbe,power_mw,41.805
kingsnake_hbe,setup_slack_ns,0.025675
kingsnake_hbe,synth_cells,40482
kingsnake_hbe,timed_endpoints,45918
kingsnake_hbe,wire_length_um,390646
kingsnake_hbe_eco1,bench_cycles_per_pixel,2
kingsnake_hbe_eco1,cell_area_um2,8073.47
kingsnake_hbe_eco1,core_area_um2,30670.1
kingsnake_hbe_eco1,die_area_um2,50104.7
kingsnake_hbe_eco1,excepted_endpoints,0
kingsnake_hbe_eco1,exceptions,4
kingsnake_hbe_eco1,hold_slack_ns,0.007501
kingsnake_hbe_eco1,period_ns,0.888
kingsnake_hbe_eco1,power_mw,41.8147
kingsnake_hbe_eco1,setup_slack_ns,0.010071
kingsnake_hbe_eco1,synth_cells,40354
kingsnake_hbe_eco1,timed_endpoints,45918
kingsnake_hbe_eco1,wire_length_um,391953
kingsnake_hbe_i3,bench_cycles_per_pixel,2
kingsnake_hbe_i3,cell_area_um2,10395.7
kingsnake_hbe_i3,core_area_um2,61726.9
kingsnake_hbe_i3,die_area_um2,63902.7
kingsnake_hbe_i3,excepted_endpoints,0
kingsnake_hbe_i3,exceptions,4
kingsnake_hbe_i3,hold_slack_ns,0.008637
kingsnake_hbe_i3,period_ns,0.888
kingsnake_hbe_i3,power_mw,52.6638
kingsnake_hbe_i3,setup_slack_ns,0.023614
kingsnake_hbe_i3,synth_cells,52846
kingsnake_hbe_i3,timed_endpoints,58164
kingsnake_hbe_i3,wire_length_um,501414
kingsnake_hbe_i3_eco1,bench_cycles_per_pixel,2
kingsnake_hbe_i3_eco1,cell_area_um2,10402.2
kingsnake_hbe_i3_eco1,core_area_um2,61726.9
kingsnake_hbe_i3_eco1,die_area_um2,63902.7
kingsnake_hbe_i3_eco1,excepted_endpoints,0
kingsnake_hbe_i3_eco1,exceptions,4
kingsnake_hbe_i3_eco1,hold_slack_ns,0.008637
kingsnake_hbe_i3_eco1,period_ns,0.888
kingsnake_hbe_i3_eco1,power_mw,52.6761
kingsnake_hbe_i3_eco1,setup_slack_ns,0.020093
kingsnake_hbe_i3_eco1,synth_cells,53113
kingsnake_hbe_i3_eco1,timed_endpoints,58164
kingsnake_hbe_i3_eco1,wire_length_um,503151
