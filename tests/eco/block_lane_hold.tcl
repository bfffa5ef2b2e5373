# The hold cell behind lane_in_data[126] on a fast SLVT buffer, which takes the hold slack of
# u_lane_port.pass_data[94] at FF below zero
replace_cell input103 BUFx4f_ASAP7_75t_SL
