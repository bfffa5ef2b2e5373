# CLOCK
create_clock -name clk -period 888 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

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

# The flow repairs port hold 5 ps beyond sign-off's budget. It picks the reference register once,
# after the tree with estimated wires, and keeps it to the end, while sign-off picks it again on
# the routed layout. The two were 3.7 ps apart at FF on a derivative layout whose lane input then
# missed hold by 0.2 ps.
set port_hold_allowance 5

# Lanes and scan ports, west and east
# These get 505 ps outside (888 - 27 - 356), so each abutted instance keeps its own side within 356 ps.
# The scan ports abut their neighbour as the lanes do.
set west_inputs [get_ports {lane_in_data[*] lane_in_valid[*] scan_in[*]}]
set east_outputs [get_ports {lane_out_data[*] lane_out_valid[*] scan_out[*]}]
set_input_delay {*}$outside -max 505 $west_inputs
set_input_delay {*}$outside -min -$port_hold_allowance $west_inputs
set_output_delay {*}$outside -max 505 $east_outputs
set_output_delay {*}$outside -min -$port_hold_allowance $east_outputs

# Result port, reset and test controls
# scan_en and test_mode stay free here, unlike in the sign-off modes, so that the flow
# repairs hold on the shift paths through the clock-gated registers.
set south_north_inputs [get_ports {rst_n scan_en test_mode}]
set_input_delay {*}$outside -max 445 $south_north_inputs
set_input_delay {*}$outside -min -$port_hold_allowance $south_north_inputs
set_output_delay {*}$outside -max 445 [get_ports res_*]
set_output_delay {*}$outside -min -$port_hold_allowance [get_ports res_*]
# Both sign-off modes hold scan_en and test_mode constant, so only their hold matters. A
# functional budget on them made the tree stage's repair chase scan_en into the clock gates.
set_input_delay {*}$outside -max 0 [get_ports {scan_en test_mode}]

# SRAM CLOCK LEADS BEFORE THE TREE
# rst_n reaches every SRAM clock gate's enable and macro chip enable in the cycle in which it
# falls, and those pins are clocked ahead of the registers once the tree is built. Until then the
# clock is ideal, so each pin gets its lead as a clock latency, and placement sees the reset
# endpoints' real budget. The leads are this level's own, from the tree of its first layout (W1)
# with wires estimated from placement, against the mean of all registers at SS, from
# scripts/sram_leads.tcl.
if { ![info exists ::clock_tree_built] || !$::clock_tree_built } {
  set_clock_latency -40.7 [get_pins {u_hbe.u_detector.u_flags.u_clock_gate.u_icg/CLK}]
  set_clock_latency -9.2 [get_pins {u_hbe.u_detector.u_flags.u_macro/clk}]
  set_clock_latency -63.7 [get_pins {u_hbe.u_row_store.g_sram.u_row_a.u_clock_gate.u_icg/CLK}]
  set_clock_latency -32.1 [get_pins {u_hbe.u_row_store.g_sram.u_row_a.u_macro/clk}]
  set_clock_latency -62.7 [get_pins {u_hbe.u_row_store.g_sram.u_row_b.u_clock_gate.u_icg/CLK}]
  set_clock_latency -31.2 [get_pins {u_hbe.u_row_store.g_sram.u_row_b.u_macro/clk}]
  set_clock_latency -62.6 [get_pins {u_hbe.u_smoother.g_iteration\[0\].u_iteration.g_sram.u_forward.u_clock_gate.u_icg/CLK}]
  set_clock_latency -30.4 [get_pins {u_hbe.u_smoother.g_iteration\[0\].u_iteration.g_sram.u_forward.u_macro/clk}]
  set_clock_latency -59.9 [get_pins {u_hbe.u_smoother.g_iteration\[0\].u_iteration.g_sram.u_vertical.u_clock_gate.u_icg/CLK}]
  set_clock_latency -27.3 [get_pins {u_hbe.u_smoother.g_iteration\[0\].u_iteration.g_sram.u_vertical.u_macro/clk}]
  set_clock_latency -78.9 [get_pins {u_hbe.u_smoother.g_iteration\[1\].u_iteration.g_sram.u_forward.u_clock_gate.u_icg/CLK}]
  set_clock_latency -46.4 [get_pins {u_hbe.u_smoother.g_iteration\[1\].u_iteration.g_sram.u_forward.u_macro/clk}]
  set_clock_latency -52.9 [get_pins {u_hbe.u_smoother.g_iteration\[1\].u_iteration.g_sram.u_vertical.u_clock_gate.u_icg/CLK}]
  set_clock_latency -20.1 [get_pins {u_hbe.u_smoother.g_iteration\[1\].u_iteration.g_sram.u_vertical.u_macro/clk}]
  set_clock_latency -49.1 [get_pins {u_hbe.u_smoother.g_sram.u_row_codes.u_clock_gate.u_icg/CLK}]
  set_clock_latency -17.1 [get_pins {u_hbe.u_smoother.g_sram.u_row_codes.u_macro/clk}]
}
