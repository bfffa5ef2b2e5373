source [file join [file dirname [info script]] .. .. scripts level_macros.tcl]
set corner $::env(CORNER)
set mode $::env(MODE)
set run $::env(RUN)
set_thread_count 4

# LIBRARIES
# Both runs load the kit at this corner, for the port drivers and, in the flat run, the cells.
# The kit holds a second SIMPLE RVT FF library (250407), so the sets are named as the flow reads them.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {SEQ:220123 INVBUF:220122 SIMPLE:211120 AO:211120 OA:211120} {
    lassign [split $group :] name stamp
    read_liberty [glob $lib_dir/asap7sc7p5t_${name}_${vt}_${corner}_nldm_${stamp}.lib*]
  }
}
read_macro_liberty $lib_dir

# DESIGN
set instances {u_hbe_0 u_hbe_1 u_hbe_2 u_hbe_3}
if { $run eq "model" } {
  read_liberty $::env(BLOCK_MODEL)
} else {
  read_verilog $::env(BLOCK_NETLIST)
}
read_verilog $::env(CHIP_NETLIST)
link_design $::env(CHIP_TOP)
# Read alone with -path, the block SPEF leaves every net that crosses an instance pin unjoined,
# and its wire delay is dropped. Its port nets are therefore joined in a chip SPEF of their own.
if { $run eq "flat" } {
  foreach instance $instances {
    read_spef -path $instance $::env(INNER_SPEF)
  }
  read_spef $::env(CHIP_SPEF)
}

# CONSTRAINTS
# The model has no registers to measure, so it takes the mean register clock arrival of the
# flat run at the same corner and mode.
set ::clock_tree_built 1
if { $run eq "model" } {
  set handle [open $::env(ARRIVAL_FILE)]
  set ::block_clock_arrival [string trim [read $handle]]
  close $handle
}
read_sdc $::env(CHIP_SDC)
set_propagated_clock [all_clocks]
if { $run eq "flat" } {
  set handle [open $::env(ARRIVAL_FILE) w]
  puts $handle [format %.3f $::chip_clock_arrival]
  close $handle
}
puts "chip_timing: $run $mode $corner, port budgets counted from a register clock arrival of [format %.2f $::chip_clock_arrival] ps"

# PATH GROUPS
# An abutment is every path through the east pins of instance k, which reach only instance k + 1.
set groups {}
foreach k {0 1 2} {
  lappend groups abutment_$k [list -through [get_pins [list u_hbe_$k/lane_out_* u_hbe_$k/scan_out*]]]
}
# A scan hop of chain j is every path through scan_out[j] of instances 0 to 2.
foreach j {0 1 2 3 4 5 6 7} {
  lappend groups scan_hop_$j [list -through [get_pins [list u_hbe_0/scan_out\[$j\] u_hbe_1/scan_out\[$j\] u_hbe_2/scan_out\[$j\]]]]
}
lappend groups chip_west [list -from [get_ports {lane_in_* scan_in*}]]
lappend groups chip_reset [list -from [get_ports rst_n]]
lappend groups chip_east [list -to [get_ports {lane_out_* scan_out*}]]
lappend groups chip_results [list -to [get_ports res_*]]
lappend groups whole_chip {}

# The worst path of a group and check, as "slack startpoint endpoint", or "none".
proc worst_path { selection delay } {
  set paths [find_timing_paths {*}$selection -path_delay $delay -group_path_count 1]
  if { [llength $paths] == 0 } {
    return none
  }
  set path [lindex $paths 0]
  return [list [format %.2f [get_property $path slack]] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set table [open $::env(TIMING_TABLE) w]
puts $table "run\tmode\tcorner\toffset\tgroup\tcheck\tslack\tstartpoint\tendpoint"

proc write_rows { offset names } {
  global table run mode corner groups
  foreach {group selection} $groups {
    if { $group ni $names } continue
    foreach {check delay} {setup max hold min} {
      set worst [worst_path $selection $delay]
      if { $worst eq "none" } {
        puts $table "$run\t$mode\t$corner\t$offset\t$group\t$check\tnone\t-\t-"
      } else {
        puts $table "$run\t$mode\t$corner\t$offset\t$group\t$check\t[join $worst \t]"
      }
    }
  }
  flush $table
}

# EQUAL CLOCK ARRIVALS
# All four clk ports are one ideal chip net, so every instance clk pin sees the edge at 0 ps.
write_rows 0 [dict keys $groups]
with_output_to_variable paths {
  foreach k {0 1 2} {
    foreach delay {max min} {
      report_checks -through [get_pins [list u_hbe_$k/lane_out_* u_hbe_$k/scan_out*]] -path_delay $delay \
        -format full_clock_expanded -digits 2
    }
  }
}
set handle [open $::env(PATH_REPORT) w]
puts $handle $paths
close $handle

# CLOCK OFFSETS
# Instance k gets k times the offset as source latency on its own clk port, so every abutment sees
# the east clock later by the offset ("late"), or, with the order reversed, earlier ("early").
# The source latency is not derated, so an abutment's hold slack falls by exactly the late offset
# and its setup slack by the early one. The largest passing offset is therefore the worst slack
# rounded down to whole ps, and 3 ps more must fail.
set abutments {abutment_0 abutment_1 abutment_2}
proc worst_slack { delay } {
  global groups abutments
  set worst {}
  foreach group $abutments {
    set slack [lindex [worst_path [dict get $groups $group] $delay] 0]
    if { $slack eq "none" } {
      error "chip_timing: $group has no $delay path"
    }
    lappend worst $slack
  }
  return [tcl::mathfunc::min {*}$worst]
}

proc apply_offset { direction offset } {
  foreach k {0 1 2 3} {
    set steps [expr {$direction eq "late" ? $k : 3 - $k}]
    set_clock_latency -source [expr {$steps * $offset}] -clock clk [get_ports clk_$k]
  }
}

set limit(late) [expr {int(floor([worst_slack min]))}]
set limit(early) [expr {int(floor([worst_slack max]))}]
set handle [open $::env(OFFSET_REPORT) w]
foreach direction {late early} {
  puts "chip_timing: $direction offset limit $limit($direction) ps"
  foreach offset [list $limit($direction) [expr {$limit($direction) + 3}]] {
    apply_offset $direction $offset
    write_rows ${direction}_$offset $abutments
    puts $handle "OFFSET $direction $offset ps"
    set delay [expr {$direction eq "late" ? "min" : "max"}]
    with_output_to_variable text {
      report_checks -through [get_pins {u_hbe_1/lane_out_* u_hbe_1/scan_out*}] -path_delay $delay \
        -format full_clock_expanded -digits 2
    }
    puts $handle $text
  }
}
apply_offset late 0
close $handle
close $table
puts "chip_timing: done"
