set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set out $::env(ECO_OUT)

# LIBRARIES
# The views are named by date, as sign-off names them. At FF the kit's SIMPLE RVT view is one
# file under two names (211120 links to 250407), which a wildcard read twice.
define_corners slow fast
foreach corner {slow fast} tag {SS FF} {
  foreach vt {LVT RVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}.lib*]
    }
  }
  read_liberty -corner $corner $lib_dir/fakeram7_256x256.lib
  read_liberty -corner $corner $lib_dir/fakeram7_256x32.lib
}

# RELEASED LAYOUT
read_db $::env(ECO_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M5-M7
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  return $loads
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# RESET TAP
# The port feeds its input buffer, which may be a chain of single buffers (a hold buffer and the
# flow's input buffer) ahead of the reset network. The branch taps the net behind the first
# buffer, so the port net keeps its single load and the branch sees a sharp edge.
set port_net [[$block findBTerm rst_n] getNet]
set port_loads [loads_of $port_net]
if { [llength $port_loads] != 1 || ![is_buffer [[lindex $port_loads 0] getInst]] } {
  error "eco1: rst_n does not feed a single input buffer"
}
set input_buffer [[lindex $port_loads 0] getInst]
set reset_net [[$input_buffer findITerm Y] getNet]
puts "eco1: reset tap [$reset_net getName] behind [$input_buffer getName], [llength [loads_of $reset_net]] loads"

# SRAM ENABLES
# Each macro's clock comes from its gate. The gate's enable, the macro's chip enable and the
# wrapper's read_issued register each get the reset term at their own pin, because the
# wrapper's enable reaches them through hold buffers, inverter pairs and logic that synthesis
# shaped differently in every wrapper.
set endpoints {}
foreach inst [$block getInsts] {
  if { ![string match fakeram7_* [[$inst getMaster] getName]] } {
    continue
  }
  set gate [[driver_of [[$inst findITerm clk] getNet]] getInst]
  if { ![string match ICG* [[$gate getMaster] getName]] } {
    error "eco1: the clock of [$inst getName] comes from no clock gate"
  }
  set prefix [string range [$gate getName] 0 [string last .u_clock_gate [$gate getName]]]
  set read_issued {}
  foreach candidate [$block getInsts] {
    set name [$candidate getName]
    if { [string first $prefix $name] == 0 && [string match read_issued* [string range $name [string length $prefix] end]] } {
      lappend read_issued $candidate
    }
  }
  if { [llength $read_issued] != 1 } {
    error "eco1: no single read_issued register under $prefix"
  }
  foreach iterm [list [$gate findITerm ENA] [$inst findITerm ce_in] [[lindex $read_issued 0] findITerm D]] kind {gate chip read} {
    lappend endpoints [list $prefix $kind $iterm]
  }
}
puts "eco1: [llength $endpoints] endpoints of [expr {[llength $endpoints] / 3}] SRAMs"
if { [llength $endpoints] != 3 * $::env(ECO_SRAMS) } {
  error "eco1: $::env(ECO_SRAMS) SRAMs expected"
}

# EDITS
# Every placed cell is locked, so that the legalizer moves only the new cells. Fill goes first,
# because the legalizer finds no free site under it.
remove_fillers
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  if { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
  }
}

global_route -start_incremental

set gate_master [[ord::get_db] findMaster $::env(ECO_GATE_CELL)]
set root_master [[ord::get_db] findMaster $::env(ECO_ROOT_CELL)]

# The clock gates' enables have the least time, so they get a branch of their own with one load
# an SRAM, from a root buffer on the tap. The chip enables and the read_issued registers share a
# second branch, whose root buffer hangs on the first root's net so as to load the input buffer
# no further.
set box [$input_buffer getBBox]
set touched [list [$reset_net getName]]
set gate_ands {}
set source_net $reset_net
foreach branch {gate data} {
  set net [odb::dbNet_create $block eco1_sram_reset_n_$branch]
  set root [odb::dbInst_create $block $root_master eco1_sram_reset_root_$branch]
  [$root findITerm A] connect $source_net
  [$root findITerm Y] connect $net
  set source_net $net
  $root setLocation [$box xMax] [$box yMin]
  $root setPlacementStatus PLACED
  set branch_net($branch) $net
  lappend touched [$net getName]
}

# An AND gate goes in front of each endpoint pin, beside its cell: the old net feeds its A input
# and the branch its B input. The SRAM clock gates are dont_touch, which bars reconnecting their
# pins, so that is lifted for the move alone.
foreach endpoint $endpoints {
  lassign $endpoint prefix kind iterm
  set load [$iterm getInst]
  set old_net [$iterm getNet]
  set and_gate [odb::dbInst_create $block $gate_master ${prefix}eco1_${kind}_and]
  set new_net [odb::dbNet_create $block ${prefix}eco1_${kind}_enable]
  [$and_gate findITerm A] connect $old_net
  [$and_gate findITerm B] connect $branch_net([expr {$kind eq "gate" ? "gate" : "data"}])
  [$and_gate findITerm Y] connect $new_net
  set kept [$load isDoNotTouch]
  $load setDoNotTouch 0
  $iterm disconnect
  $iterm connect $new_net
  $load setDoNotTouch $kept
  set box [$load getBBox]
  set pin_box [$iterm getBBox]
  $and_gate setLocation [$pin_box xMin] [$pin_box yMin]
  $and_gate setPlacementStatus PLACED
  lappend touched [$old_net getName] [$new_net getName]
  if { $kind eq "gate" } {
    lappend gate_ands $and_gate
  }
}

# GATE TRUNK
# The gate branch runs north from the tap as a trunk of strong buffers a fixed pitch apart. The
# gates' AND gates are grouped by the trunk buffer nearest their row: the top group hangs on the
# last trunk buffer, and each lower group on a buffer of its own beside the trunk, so each other
# trunk buffer drives only the next one and its group's buffer, and no side wire loads the trunk. Left to the repair, the branch came out as a
# few buffers with a dozen spread loads each, 20 to 50 ps slower at the far gates.
set dbu [$block getDbUnitsPerMicron]
set pitch [expr {round($::env(ECO_TRUNK_PITCH) * $dbu)}]
set trunk_master [[ord::get_db] findMaster $::env(ECO_TRUNK_CELL)]
set trunk_x [[[$block findInst eco1_sram_reset_root_gate] getBBox] xMin]
set trunk_y [[[$block findInst eco1_sram_reset_root_gate] getBBox] yMin]
set levels 0
set groups [dict create]
foreach and_gate $gate_ands {
  set level [expr {max(0, round(double([[$and_gate getBBox] yMin] - $trunk_y) / $pitch))}]
  set levels [expr {max($levels, $level)}]
  dict lappend groups $level $and_gate
}
set trunk_nets [list $branch_net(gate)]
proc add_buffer {name input x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $::trunk_master $name]
  set net [odb::dbNet_create $block ${name}_n]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend ::touched [$net getName]
  lappend ::trunk_nets $net
  return $net
}
set trunk_input $branch_net(gate)
for {set level 1} {$level <= $levels} {incr level} {
  set trunk_input [add_buffer eco1_sram_reset_trunk_$level $trunk_input $trunk_x [expr {$trunk_y + $level * $pitch}]]
  set trunk_net($level) $trunk_input
}
set trunk_net(0) $branch_net(gate)
dict for {level members} $groups {
  set net $trunk_net($level)
  if { $level < $levels } {
    set net [add_buffer eco1_sram_reset_group_$level $net $trunk_x [expr {$trunk_y + $level * $pitch}]]
  }
  foreach and_gate $members {
    [$and_gate findITerm B] disconnect
    [$and_gate findITerm B] connect $net
  }
}
puts "eco1: gate trunk of $levels buffers, $::env(ECO_TRUNK_PITCH) um apart, [dict size $groups] groups"

# BRANCH BUFFERS
# The branch crosses the die, so it is buffered and sized for the reset's budget. Only the new
# cells may change: every start cell is dont_touch here.
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
foreach inst [$block getInsts] {
  if { ![dict exists $start_cells [$inst getName]] } {
    set new_cell [get_cells [string map {[ \\[ ] \\]} [$inst getName]]]
    unset_dont_touch $new_cell
    unset_dont_touch [get_nets -of_objects [get_pins -of_objects $new_cell -filter "direction == output"]]
  }
}
# The branch buffers come from the strong SLVT ones alone: with the whole library the repair
# chained 2x buffers of 120 to 150 ps each across the die.
set_dont_use $::env(ECO_DONT_USE)
set_dont_use [get_lib_cells {*/BUF* */HB*}]
unset_dont_use [get_lib_cells $::env(ECO_BRANCH_BUFFERS)]
foreach net $trunk_nets {
  set_dont_touch [get_nets [$net getName]]
}
detailed_placement
estimate_parasitics -placement
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
repair_design {*}$::env(ECO_REPAIR_DESIGN_ARGS)
detailed_placement
estimate_parasitics -placement
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
repair_timing -setup -setup_margin 0 {*}$::env(ECO_REPAIR_TIMING_ARGS)
detailed_placement

# GLOBAL ROUTE
# The new and changed nets are routed globally, and their wires estimated from the routes and
# their layers. Every other net keeps sign-off's parasitics.
set new_nets {}
foreach inst [$block getInsts] {
  if { [dict exists $start_cells [$inst getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
      dict set new_nets [$net getName] $net
    }
  }
}
dict for {name net} $new_nets {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
estimate_parasitics -global_routing
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)

# REPAIR ON ROUTED ESTIMATES
# Placement's wire estimates are far too slow for the long branch, which the router takes to M7,
# so setup is repaired again here with a margin for extraction. The branch reaches the SRAMs
# beside the reset port early at FF, and the macros need 50 ps of hold, so those branch ends get
# delay buffers. The changed nets are routed globally again.
global_route -start_incremental
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) {*}$::env(ECO_REPAIR_TIMING_ARGS)
repair_timing -hold -setup_margin 0 -hold_margin $::env(ECO_HOLD_MARGIN) {*}$::env(ECO_REPAIR_TIMING_ARGS)
detailed_placement
foreach inst [$block getInsts] {
  if { [dict exists $start_cells [$inst getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![dict exists $new_nets [$net getName]] } {
      dict set new_nets [$net getName] $net
      if { [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}
global_route -end_incremental
estimate_parasitics -global_routing
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)

# NEW ENDPOINTS
# Each endpoint that took an AND gate, from rst_n and through the old enable, at both corners. New
# nets carry wires estimated from their global routes, the others sign-off's parasitics.
set table [open $out/endpoints.tsv w]
puts $table "sram\tendpoint\tcorner\treset_setup_ps\tenable_setup_ps\tworst_hold_ps"
proc path_slack {args} {
  set paths [find_timing_paths {*}$args]
  if { [llength $paths] == 0 } {
    return "none"
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}
foreach endpoint $endpoints {
  lassign $endpoint prefix kind iterm
  set and_name [string map {[ \\[ ] \\]} ${prefix}eco1_${kind}_and]
  set pin [get_pins [string map {[ \\[ ] \\]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
  foreach corner {slow fast} {
    puts $table [join [list $prefix $kind $corner \
        [path_slack -through [get_pins $and_name/B] -to $pin -corner $corner -path_delay max] \
        [path_slack -through [get_pins $and_name/A] -to $pin -corner $corner -path_delay max] \
        [path_slack -to $pin -corner $corner -path_delay min]] "\t"]
  }
}
close $table
puts "eco1: [expr {[llength [$block getInsts]] - [dict size $start_cells]}] cells added"
foreach corner {slow fast} {
  foreach delay {max min} {
    puts "eco1: worst $delay at $corner"
    report_checks -path_delay $delay -corner $corner -format end -group_path_count 3 -digits 1
  }
}
puts "eco1: widest reset path at slow"
report_checks -from [get_ports rst_n] -through [get_nets eco1_sram_reset_n_gate] -corner slow -path_delay max -fields {slew cap fanout} -digits 1
if { $::env(ECO_STAGE) eq "plan" } {
  exit
}

# ROUTING INPUT
# Every net that a new cell touches, and every start net that lost a load, loses its wires here
# and is routed by the next step with every other net's wires held. No start cell has moved.
foreach name [dict keys $start_cells] {
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    error "eco1: start cell $name was removed"
  }
  if { [$inst getLocation] ne [lindex [dict get $start_cells $name] 1] } {
    error "eco1: start cell $name has moved"
  }
  if { [$inst getPlacementStatus] eq "LOCKED" } {
    $inst setPlacementStatus PLACED
  }
}
set touched_file [open $out/touched_nets.txt w]
foreach name [lsort -unique [concat $touched [dict keys $new_nets]]] {
  set net [$block findNet $name]
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  puts $touched_file $name
}
close $touched_file
write_def $out/edited.def
write_db $out/edited.odb
