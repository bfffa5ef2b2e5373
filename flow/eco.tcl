set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# LIBRARIES
set macro_names {fakeram7_256x256 fakeram7_256x32}
if { [info exists ::env(HBE_MACROS)] && $::env(HBE_MACROS) ne "" } {
  set macro_names $::env(HBE_MACROS)
}

# The views are named by date, as sign-off names them. At FF the kit's SIMPLE RVT view is one
# file under two names (211120 links to 250407), which a wildcard read twice.
define_corners slow fast
foreach corner {slow fast} tag {SS FF} {
  foreach vt {LVT RVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}.lib*]
    }
  }
  foreach macro $macro_names {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

# ROUTED DESIGN
read_db $::env(ECO_DB)
if { [info exists ::env(ECO_DONT_USE)] } {
  set_dont_use $::env(ECO_DONT_USE)
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
set_routing_layers -signal M2-M7 -clock M5-M7
set block [ord::get_db_block]
report_parasitic_annotation

proc report_worst {label} {
  foreach corner {slow fast} {
    foreach delay {max min} {
      puts "eco: $label, worst $delay at $corner"
      report_checks -path_delay $delay -corner $corner -format end -group_path_count 3 -digits 2
    }
  }
}
report_worst "before"

# EDITS AND REPAIR
# Fill goes first, because remove_fillers leaves locked cells in place and the legalizer would
# then find no free site for what the ECO adds. Every placed cell is then locked, and a cell that
# the edits or the repair resize is freed again, so that the legalizer moves only those and the
# cells that were added.
remove_fillers
set before [dict create]
set locked {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  if { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}
global_route -start_incremental
if { [info exists ::env(ECO_EDITS)] && $::env(ECO_EDITS) ne "" } {
  source $::env(ECO_EDITS)
}
set repair_args {}
if { [info exists ::env(ECO_REPAIR_ARGS)] } {
  set repair_args $::env(ECO_REPAIR_ARGS)
}
repair_timing -setup_margin 0 -hold_margin 5 {*}$repair_args

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]] } {
    lappend changed $inst
    if { [$inst getPlacementStatus] eq "LOCKED" } {
      $inst setPlacementStatus PLACED
    }
  }
}
detailed_placement
# The list holds names, since an edit may remove a locked cell.
foreach name $locked {
  set inst [$block findInst $name]
  if { $inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED" } {
    $inst setPlacementStatus PLACED
  }
}

# CHANGES
set added 0
set resized 0
set changes [open $::env(ECO_OUT)/changes.tsv w]
foreach inst $changed {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if { [dict exists $before $name] } {
    set old_master [lindex [dict get $before $name] 0]
    if { $old_master ne $master } {
      incr resized
    }
    puts $changes "changed\t$name\t$old_master\t$master"
  } else {
    incr added
    puts $changes "added\t$name\t\t$master"
  }
}
set removed 0
dict for {name cell} $before {
  if { [$block findInst $name] eq "NULL" } {
    incr removed
    puts $changes "removed\t$name\t[lindex $cell 0]\t"
  }
}
close $changes
puts "eco: [llength $changed] cells changed, $added added, $resized resized, $removed removed"

# WIRES OF CHANGED NETS
# A net whose pins moved or changed master loses its wires, so the router routes it afresh.
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets rerouted"
global_route -end_incremental

# With nothing changed the detailed router is not run, because it also reroutes untouched
# neighbours and would change a layout that needs no repair.
if { [llength $changed] > 0 || $removed > 0 } {
  detailed_route -output_drc $::env(ECO_OUT)/drc.rpt
}

# FILL AND SUPPLY
# Each threshold flavour has its own fill, and a gap beside an RVT or SLVT cell takes only its own.
set fill_cells {}
foreach vt {L R SL} {
  foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect

# New nets have estimated wires here, so these figures are only a guide to sign-off's.
report_worst "after"

write_db $::env(ECO_OUT)/eco.odb
write_def $::env(ECO_OUT)/eco.def
write_verilog $::env(ECO_OUT)/eco.v
