set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# LIBRARIES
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

# ROUTED DESIGN
read_db $::env(ECO_DB)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
set_routing_layers -signal M2-M7 -clock M5-M7
set block [ord::get_db_block]

# Fill goes first, since remove_fillers leaves locked cells in place, and the legalizer would then
# find no free site for what the ECO adds. Unchanged cells are locked, so the legalizer moves only
# what the ECO adds or resizes.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# EDITS
global_route -start_incremental
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
if { [info exists ::env(ECO_EDITS)] } {
  source $::env(ECO_EDITS)
} else {
  repair_timing -hold_margin 5 -setup_margin 0
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# WIRES OF CHANGED NETS
# A net whose pins moved or changed master loses its wires, so the router routes it afresh.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]] } {
    continue
  }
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
detailed_route -output_drc $::env(ECO_OUT)/eco_drc.rpt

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

write_db $::env(ECO_OUT)/eco.odb
write_def $::env(ECO_OUT)/eco.def
write_verilog $::env(ECO_OUT)/eco.v
