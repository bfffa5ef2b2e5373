set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner [expr { [info exists ::env(GROUP_CORNER)] ? $::env(GROUP_CORNER) : "SS" }]
set stage $::env(GROUP_STAGE)

# LIBRARIES
foreach vt {LVT RVT SLVT} {
  foreach group {SEQ:220123 INVBUF:220122 SIMPLE:211120 AO:211120 OA:211120} {
    lassign [split $group :] name stamp
    read_liberty [glob $lib_dir/asap7sc7p5t_${name}_${vt}_${corner}_nldm_${stamp}.lib*]
  }
}
set macro_names {fakeram7_256x256 fakeram7_256x32}
if { [info exists ::env(HBE_MACROS)] && $::env(HBE_MACROS) ne "" } {
  set macro_names $::env(HBE_MACROS)
}
foreach macro $macro_names {
  read_liberty $lib_dir/$macro.lib
}

# LAYOUT
# At placement the clock is ideal. After the tree the clock is propagated on wires estimated from
# placement, and at global route on the router's guides.
read_db $::env(GROUP_DB)
set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
source flow/rc.tcl
if { $stage ne "placement" } {
  set ::clock_tree_built 1
}
read_sdc $::env(GROUP_SDC)
if { $stage ne "placement" } {
  set_propagated_clock [all_clocks]
}

# Clock leads of the SRAM gates and macros from a routed layout (a table of scripts/sram_leads.tcl,
# the lead against the mean of all registers), set as latencies on their clock pins, so that the
# reset endpoints are timed against them while the clock is ideal.
if { [info exists ::env(GROUP_LEADS)] && $::env(GROUP_LEADS) ne "" } {
  set handle [open $::env(GROUP_LEADS)]
  set lead_count 0
  foreach line [split [read $handle] \n] {
    if { [regexp {^\s*(#|$)} $line] } {
      continue
    }
    if { [llength $line] != 3 } {
      error "path_groups: unread line in $::env(GROUP_LEADS): $line"
    }
    lassign $line pin lead
    set pins [get_pins -quiet $pin]
    if { [llength $pins] != 1 } {
      error "path_groups: lead pin $pin matches [llength $pins] pins"
    }
    set_clock_latency [expr { -$lead }] $pins
    incr lead_count
  }
  close $handle
  puts "path_groups: clock leads on $lead_count SRAM clock pins"
}

if { $stage eq "route" } {
  source flow/global_route.tcl
  global_route -congestion_iterations 30
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# GROUPS
# Each endpoint's worst path goes to one group, by its start and end.
proc path_group { start end } {
  if { $start eq "rst_n" } {
    return reset
  }
  if { [string match lane_in_* $start] || [string match lane_out_* $end] } {
    return lanes
  }
  if { [string match res_* $end] } {
    return result_port
  }
  if { [string match scan_* $start] || [string match scan_* $end] } {
    return scan_ports
  }
  if { [string match *u_macro/* $start] } {
    return sram_read
  }
  if { [string match *u_macro/* $end] } {
    return sram_write
  }
  if { [string match *u_clock_gate* $end] } {
    return sram_clock_gate
  }
  if { [string match *u_vertical_pass.u_step_* $end] } {
    return vertical_multiplier
  }
  if { [string match *_pass.u_step_* $end] } {
    return recursion_loop
  }
  return other
}

set groups {recursion_loop vertical_multiplier sram_read sram_write sram_clock_gate lanes result_port reset scan_ports other}
foreach group $groups {
  set worst($group) ""
  set failing($group) 0
  set count($group) 0
}
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e6]
set reset_rows {}
foreach path $paths {
  set start_pin [get_property $path startpoint]
  set end_pin [get_property $path endpoint]
  set start [get_full_name $start_pin]
  set end [get_full_name $end_pin]
  set slack [get_property $path slack]
  set group [path_group $start $end]
  incr count($group)
  if { $slack < 0 } {
    incr failing($group)
  }
  if { $worst($group) eq "" || $slack < [lindex $worst($group) 0] } {
    set worst($group) [list $slack $start $end]
  }
  if { $group eq "reset" } {
    lappend reset_rows [list $slack $end]
  }
}
if { [llength $paths] == 0 } {
  error "path_groups: no timed path"
}

# REPORT
puts [format "groups: %s %s, %d endpoints" $stage $corner [llength $paths]]
puts [format "%-20s %9s %8s %9s  %s" group "slack/ps" failing endpoints "worst path"]
foreach group $groups {
  if { $worst($group) eq "" } {
    puts [format "%-20s %9s %8d %9d" $group - 0 0]
    continue
  }
  lassign $worst($group) slack start end
  puts [format "%-20s %9.1f %8d %9d  %s -> %s" $group $slack $failing($group) $count($group) $start $end]
}
puts "reset endpoints:"
foreach row [lsort -real -index 0 $reset_rows] {
  puts [format "  %9.1f  %s" {*}$row]
}
foreach group $groups {
  if { $worst($group) eq "" } {
    continue
  }
  lassign $worst($group) slack start end
  puts "worst path of $group:"
  report_checks -path_delay max -from $start -to $end -fields {fanout cap slew} -digits 1
}
