set corner $::env(CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
source [file join [file dirname [info script]] level_macros.tcl]

# DESIGN
# The routed block with its parasitics, or one instance of its timing model in a wrapper.
if { [info exists ::env(PORT_MODEL)] } {
  read_liberty $::env(PORT_MODEL)
  read_verilog $::env(PORT_WRAPPER)
  link_design $::env(HBE_LEVEL)_wrapper
} else {
  # The kit holds a second SIMPLE RVT FF library (250407), so the sets are named as the flow reads them.
  set lib_dir $platform/lib/NLDM
  foreach vt {LVT RVT SLVT} {
    foreach group {SEQ:220123 INVBUF:220122 SIMPLE:211120 AO:211120 OA:211120} {
      lassign [split $group :] name stamp
      read_liberty [glob $lib_dir/asap7sc7p5t_${name}_${vt}_${corner}_nldm_${stamp}.lib*]
    }
  }
  read_macro_liberty $lib_dir
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_macro_lef $platform
  read_def $::env(PORT_DEF)
  read_spef $::env(PORT_SPEF)
}

set ::clock_tree_built 1
read_sdc $::env(PORT_SDC)
set_propagated_clock [all_clocks]

# BUDGETS AT THE CLOCK PORT
# A Liberty constraint counts from the edge at the clk pin, so every port gets a zero budget
# against the clock and the uncertainty is dropped. Slack then reads as the model's value.
# The model holds the derates in its setup and hold values but leaves them out of its delays,
# which the top derates itself, so the SDC's derates stay on in both sessions.
set period [get_property [get_clocks clk] period]
set_clock_latency -source 0 [all_clocks]
set_clock_uncertainty 0 [all_clocks]
set inputs [get_ports {lane_in_data[*] lane_in_valid[*] rst_n}]
set outputs [get_ports {lane_out_data[*] lane_out_valid[*] res_*}]
set_input_delay 0 -clock clk $inputs
set_output_delay 0 -clock clk $outputs

# Worst slack over the paths that a pin and edge start or end, or "none".
proc worst_slack { direction edge delay port } {
  set paths [find_timing_paths -${edge}_${direction} $port -path_delay $delay -group_path_count 1]
  if { [llength $paths] == 0 } {
    return none
  }
  return [get_property [lindex $paths 0] slack]
}

# TABLE
# Input rows hold the setup and hold constraints, output rows the latest and earliest delay
# from clk, in ps, for a rising and a falling data edge.
set table [open $::env(PORT_TABLE) w]
puts $table "port\tdirection\tedge\tlate\tearly"
foreach port [lsort -dictionary [lmap pin $inputs {get_full_name $pin}]] {
  foreach edge {rise fall} {
    set setup [worst_slack from $edge max $port]
    set hold [worst_slack from $edge min $port]
    if { $setup ne "none" } {
      set setup [format %.2f [expr {$period - $setup}]]
    }
    if { $hold ne "none" } {
      set hold [format %.2f [expr {-$hold}]]
    }
    puts $table "$port\tinput\t$edge\t$setup\t$hold"
  }
}
foreach port [lsort -dictionary [lmap pin $outputs {get_full_name $pin}]] {
  foreach edge {rise fall} {
    set latest [worst_slack to $edge max $port]
    set earliest [worst_slack to $edge min $port]
    if { $latest ne "none" } {
      set latest [format %.2f [expr {$period - $latest}]]
    }
    if { $earliest ne "none" } {
      set earliest [format %.2f $earliest]
    }
    puts $table "$port\toutput\t$edge\t$latest\t$earliest"
  }
}
close $table
puts "port_timing: $corner, [current_design], [llength $inputs] inputs and [llength $outputs] outputs written to $::env(PORT_TABLE)"
