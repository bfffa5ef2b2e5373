# LOADING
# The session as the ECO of 076f49a set it up: every Liberty file that the wildcard finds, the
# flow SDC and sign-off's SS and FF parasitics.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
define_corners slow fast
foreach corner {slow fast} tag {SS FF} {
  foreach vt {LVT RVT SLVT} {
    foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_${tag}_nldm_2*.lib*]] {
      read_liberty -corner $corner $lib
    }
  }
  read_liberty -corner $corner $lib_dir/fakeram7_256x256.lib
  read_liberty -corner $corner $lib_dir/fakeram7_256x32.lib
}
read_db $::env(ECO_DB)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
set_routing_layers -signal M2-M7 -clock M5-M7
set block [ord::get_db_block]
report_parasitic_annotation

# REPAIR STEP
# The repair as 076f49a ran it, and the endpoints that the new buffers drive, through chains.
proc endpoints_of {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isOutputSignal] || $net eq "NULL" } {
      continue
    }
    foreach load [$net getITerms] {
      if { ![$load isInputSignal] } {
        continue
      }
      set load_inst [$load getInst]
      if { [dict exists $::existing [$load_inst getName]] } {
        lappend found "[$load_inst getName]/[[$load getMTerm] getName]"
      } else {
        lappend found {*}[endpoints_of $load_inst]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend found [$bterm getName]
    }
  }
  return $found
}

if { $::env(HOLD_STEP) eq "repair" } {
  remove_fillers
  set ::existing [dict create]
  foreach inst [$block getInsts] {
    dict set ::existing [$inst getName] 1
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
    }
  }
  global_route -start_incremental
  repair_timing -hold_margin 5 -setup_margin 0
  set endpoints [dict create]
  foreach inst [$block getInsts] {
    if { ![dict exists $::existing [$inst getName]] } {
      foreach pin [endpoints_of $inst] {
        dict set endpoints $pin 1
      }
    }
  }
  set out [open $::env(HOLD_ENDPOINTS) w]
  puts $out [join [dict keys $endpoints] \n]
  close $out
  puts "hold_endpoints: [dict size $endpoints] endpoints behind new buffers"
  exit
}

# REPORT STEP
# A fresh session times those endpoints before any repair, one report a corner.
set pins {}
set in [open $::env(HOLD_ENDPOINTS)]
foreach name [split [string trim [read $in]] \n] {
  set pin [get_pins -quiet $name]
  if { $pin eq "" } {
    set pin [get_ports -quiet $name]
  }
  if { $pin eq "" } {
    error "hold_endpoints: no pin or port $name"
  }
  lappend pins $pin
}
close $in
foreach corner {slow fast} {
  report_checks -path_delay min -corner $corner -to $pins -format end -group_path_count 100000 \
      -endpoint_path_count 1 -digits 3 -no_line_splits > $::env(HOLD_REPORT)_$corner.rpt
}
puts "hold_endpoints: [llength $pins] endpoints timed"
