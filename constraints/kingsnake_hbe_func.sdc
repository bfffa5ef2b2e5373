# CLOCK
create_clock -name clk -period 888 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Functional mode holds scan shift off, so the scan muxes pass functional data.
set_case_analysis 0 [get_ports scan_en]
# Functional mode holds test mode off, so the SRAM enables follow the logic.
set_case_analysis 0 [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM models are characterized at the typical corner only, so they get 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_*}]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Lanes and scan ports, west and east
# These get 505 ps outside (888 - 27 - 356), so each abutted instance keeps its own side within 356 ps.
# The stitched chains leave the scan ports timed in this mode too, and they abut their neighbour
# as the lanes do.
set west_inputs [get_ports {lane_in_data[*] lane_in_valid[*] scan_in[*]}]
set east_outputs [get_ports {lane_out_data[*] lane_out_valid[*] scan_out[*]}]
set_input_delay {*}$outside -max 505 $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs
set_output_delay {*}$outside -max 505 $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs

# Result port and reset
set_input_delay {*}$outside -max 445 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
set_output_delay {*}$outside -max 445 [get_ports res_*]
set_output_delay {*}$outside -min 0 [get_ports res_*]
