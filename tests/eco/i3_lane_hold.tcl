# The input buffer of lane_in_data[76] on a strong SLVT cell, which takes the hold slack of
# u_lane_port.pass_data[44] at FF from +6.3 ps to -3.7 ps
replace_cell rebuffer406 BUFx6f_ASAP7_75t_SL
