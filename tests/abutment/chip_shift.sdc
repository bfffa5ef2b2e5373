# GRADE
# Shift keeps the speed grade's func budgets in ps, which tests/abutment/abutment.mk takes from
# the grade's sign-off limits: the lanes' budget outside the four instances (CHIP_LANE_BUDGET, 505
# at 888 ps and 452 at 800 ps) and the budget of rst_n and res_* (CHIP_RESET_BUDGET, 445 and 401).
foreach chip_variable {CHIP_LANE_BUDGET CHIP_RESET_BUDGET} {
  if {![info exists ::env($chip_variable)]} {
    error "chip SDC: $chip_variable is not set"
  }
}
set lane_budget $::env(CHIP_LANE_BUDGET)
set reset_budget $::env(CHIP_RESET_BUDGET)

# CLOCK
# The chip's clock net is taken as ideal, with one port for the clk pin of each instance, all on
# one clock. A source latency on one port then moves exactly one instance.
create_clock -name clk -period 10000 [get_ports {clk_0 clk_1 clk_2 clk_3}]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Flat, the scan select is held on the scan flops' SE pins, as in the block's hand-off SDC,
# because a clock gate with SE held at 1 passes no rising edge in the timer. The models have
# no clock gates and take it on the port.
set scan_flops [get_cells -quiet -hierarchical -filter {ref_name =~ SDFH*}]
if {[llength $scan_flops]} {
  set_case_analysis 1 [get_pins -of_objects $scan_flops -filter {lib_pin_name == SE}]
} else {
  set_case_analysis 1 [get_ports scan_en]
}
set_case_analysis 1 [get_ports test_mode]

# DERATES
# The Liberty model keeps the 5% in its setup and hold values but not in its delays, so the cell
# derate below also applies to the model's clock-to-output arcs.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM models are characterized at the typical corner only, so they get 10% instead of 5%.
# They are the level's macros, which the Makefile exports in HBE_MACROS.
set sram_cells [get_lib_cells [lmap macro $::env(HBE_MACROS) {string cat */ $macro}]]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {rst_n scan_en test_mode lane_in_* scan_in*}]
set_load 4 [all_outputs]

# PORT BUDGETS
# The block counts its budgets from the mean clock arrival at its own registers, and every clk
# pin sees the edge at 0 ps, so the chip's ports add that arrival to the block's figures. The flat
# run measures it. The model run has no registers and is given the flat run's value.
source /opt/signoff/sdc.tcl
if {[info exists ::block_clock_arrival]} {
  set ::chip_clock_arrival $::block_clock_arrival
} else {
  set ::chip_clock_arrival [mean_clock_arrival clk]
}
set arrival $::chip_clock_arrival
if {$arrival <= 0} {
  error "chip SDC: no register clock arrival to count the port budgets from"
}

# Lanes and scan, west of instance 0 and east of instance 3
set west_inputs [get_ports {lane_in_data[*] lane_in_valid[*] scan_in[*]}]
set east_outputs [get_ports {lane_out_data[*] lane_out_valid[*] scan_out[*]}]
set_input_delay -clock clk -max [expr {$lane_budget + $arrival}] $west_inputs
set_input_delay -clock clk -min $arrival $west_inputs
set_output_delay -clock clk -max [expr {$lane_budget - $arrival}] $east_outputs
set_output_delay -clock clk -min [expr {-$arrival}] $east_outputs

# Reset to all four, results of all four
set_input_delay -clock clk -max [expr {$reset_budget + $arrival}] [get_ports rst_n]
set_input_delay -clock clk -min $arrival [get_ports rst_n]
set_output_delay -clock clk -max [expr {$reset_budget - $arrival}] [get_ports res_*]
set_output_delay -clock clk -min [expr {-$arrival}] [get_ports res_*]
