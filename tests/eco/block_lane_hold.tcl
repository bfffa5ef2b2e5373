# The hold buffer between input103 and u_lane_port.pass_data[94] is taken out, and input103 goes
# from HB1xp67_ASAP7_75t_R to BUFx2_ASAP7_75t_SL, which takes that endpoint's hold slack at FF
# from +10.5 ps to -7.6 ps in the ECO session. The resize also has the stage reroute the merged net.
remove_buffers hold13857
replace_cell input103 BUFx2_ASAP7_75t_SL
