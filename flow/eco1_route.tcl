set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(ECO_OUT)

# EDITED LAYOUT
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x256.lef
read_lef $platform/lef/fakeram7_256x32.lef
read_def $out/edited.def
set block [ord::get_db_block]

set touched [dict create]
set names [open $out/touched_nets.txt]
foreach name [split [string trim [read $names]] "\n"] {
  dict set touched $name 1
}
close $names

# HELD NETS
# The detailed router also rips up and reroutes untouched neighbours. Every untouched net is
# therefore made special here, its wires turned into special wires of the same shapes, so that
# the router sees them as fixed metal and routes only the touched nets.
set held 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if { $wire eq "NULL" || [dict exists $touched [$net getName]] || [$net isSpecial] } {
    continue
  }
  set special_wire [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while { [$shapes next $shape] } {
    if { [$shape isVia] } {
      set via [$shape getTechVia]
      if { $via eq "NULL" } {
        set via [$shape getVia]
      }
      set via_box [$via getBBox]
      odb::dbSBox_create $special_wire $via [expr {[$shape xMin] - [$via_box xMin]}] \
          [expr {[$shape yMin] - [$via_box yMin]}] NONE
    } else {
      odb::dbSBox_create $special_wire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco1: $held nets held, [dict size $touched] to route"

# ROUTING
set_routing_layers -signal M2-M7 -clock M5-M7
global_route
detailed_route -output_drc $out/route_drc.rpt
write_def $out/routed.def
