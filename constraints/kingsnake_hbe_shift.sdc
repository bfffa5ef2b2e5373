# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Shift mode selects the scan input of every flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
# Shift mode holds every SRAM enable low, so the shifting client registers never reach the macros.
set_case_analysis 1 [get_ports test_mode]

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
# The ports keep their functional budgets, and the scan ports, which abut their neighbour
# as the lanes do, take the lane budget.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set west_inputs [get_ports {lane_in_data[*] lane_in_valid[*] scan_in[*]}]
set east_outputs [get_ports {lane_out_data[*] lane_out_valid[*] scan_out[*]}]
set_input_delay {*}$outside -max 505 $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs
set_output_delay {*}$outside -max 505 $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs

set_input_delay {*}$outside -max 445 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
set_output_delay {*}$outside -max 445 [get_ports res_*]
set_output_delay {*}$outside -min 0 [get_ports res_*]
