set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]

source [file join [file dirname [info script]] macro_pins.tcl]

# The level's macros, as its design file names them.
set macro_names {fakeram7_256x256 fakeram7_256x32}
if { [info exists ::env(HBE_MACROS)] && $::env(HBE_MACROS) ne "" } {
  set macro_names $::env(HBE_MACROS)
}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [[$inst getMaster] getName] ni $macro_names } {
    error "floorplan: [$inst getName] is a [[$inst getMaster] getName], which the level does not name"
  }
}

# Synthesis may escape the brackets of generate scopes, so names are compared without backslashes.
# A derivative's top holds the block as one instance, so a path may follow that instance's name.
# The wrappers sit in the generate scope g_sram that picks the macro by width, which paths omit.
proc find_macro { block path } {
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set name [string map {\\ "" .g_sram. .} [$inst getName]]
    if { $name eq $path || [string range $name end-[string length $path] end] eq ".$path" } {
      return $inst
    }
  }
  error "floorplan: no macro at $path"
}

proc place_at { inst x y orientation } {
  macro_pins::place_at $inst $x $y $orientation
}

set row_a       [find_macro $block u_row_store.u_row_a.u_macro]
set row_b       [find_macro $block u_row_store.u_row_b.u_macro]
set row_codes   [find_macro $block u_smoother.u_row_codes.u_macro]
set flags       [find_macro $block u_detector.u_flags.u_macro]

# ITERATIONS
# Each iteration has one forward and one vertical macro.
set iterations 0
foreach inst [$block getInsts] {
  if { [string match {*g_iteration?[0-9]?.u_iteration.u_forward.u_macro} [string map {\\ "" .g_sram. .} [$inst getName]]] } {
    incr iterations
  }
}
set forward {}
set vertical {}
for {set k 0} {$k < $iterations} {incr k} {
  lappend forward  [find_macro $block u_smoother.g_iteration\[$k\].u_iteration.u_forward.u_macro]
  lappend vertical [find_macro $block u_smoother.g_iteration\[$k\].u_iteration.u_vertical.u_macro]
}
if { $iterations ni {2 3} } {
  error "floorplan: no macro arrangement for $iterations iterations"
}

set big_width   [expr {[[$row_a getMaster] getWidth] / double($dbu)}]
set big_height  [expr {[[$row_a getMaster] getHeight] / double($dbu)}]
set small_width [expr {[[$flags getMaster] getWidth] / double($dbu)}]
set small_height [expr {[[$flags getMaster] getHeight] / double($dbu)}]

# A macro's first pin sits 48 nm above its bottom edge. Abutted, the router could not reach it past
# the obstruction of the macro below (four M4 spacing faults), so the stacked macros stand 1.2 um apart.
set stack_gap 1.2
set per_column [expr {int(($core_top - $core_bottom + $stack_gap) / ($big_height + $stack_gap))}]

if { $iterations == 2 && $per_column >= 4 } {
  # TWO COLUMNS OF FOUR
  # The 64x256 is 46.8 um tall, so a column holds four. The west column holds the row store, north
  # to south, and the flag macro below it, pins east toward the front end and the detector. The
  # east column holds iteration 1's forward and vertical macros, then iteration 2's, pins west
  # toward their own logic, so iteration 2 and the normalizer end next to the south result pins.
  set y [expr {$core_top + $stack_gap}]
  foreach inst [list $row_a $row_b $row_codes] {
    set y [expr {$y - $stack_gap - $big_height}]
    place_at $inst $core_left $y MY
  }
  place_at $flags $core_left [expr {$y - $stack_gap - $small_height}] MY

  set east_x [expr {$core_right - $big_width}]
  set y [expr {$core_top + $stack_gap}]
  foreach inst [list [lindex $forward 0] [lindex $vertical 0] [lindex $forward 1] [lindex $vertical 1]] {
    set y [expr {$y - $stack_gap - $big_height}]
    place_at $inst $east_x $y R0
  }
} elseif { $iterations == 2 } {
  # TWO COLUMNS AND SPINE
  # West column, mirrored about the y axis so that the pins on the macro's left edge face the spine
  set y [expr {$core_top + $stack_gap}]
  foreach inst [list $row_a $row_b $row_codes] {
    set y [expr {$y - $stack_gap - $big_height}]
    place_at $inst $core_left $y MY
  }

  # East column, pins facing west
  set east_x [expr {$core_right - $big_width}]
  set y [expr {$core_top + $stack_gap}]
  foreach inst [list [lindex $forward 0] [lindex $vertical 0] [lindex $forward 1]] {
    set y [expr {$y - $stack_gap - $big_height}]
    place_at $inst $east_x $y R0
  }

  # SPINE
  # Channels in front of the west column's pins hold the word registers and hold buffers.
  set west_channel 20.0
  set spine_left [expr {$core_left + $big_width + $west_channel}]

  # Iteration 2's vertical state sits in the south, pins east, facing iteration 2's logic and forward macro.
  place_at [lindex $vertical 1] $spine_left $core_bottom MY

  # The flag macro sits at the north edge above the detector, pins east into the spine.
  place_at $flags $spine_left [expr {$core_top - $small_height}] MY
} else {
  # THREE COLUMNS
  # Iteration k takes the k-th macro height from the north, with its vertical macro in the middle column
  # and its forward macro in the east column, both facing its logic in the east spine. The row store
  # stays in the west column, facing the front end in the west spine. Every macro is turned upside down,
  # so that its clock pin, which sits at the north end of its pin edge, comes 84 um nearer the clock pin.
  set y [expr {$core_top + $stack_gap}]
  foreach inst [list $row_a $row_b $row_codes] {
    set y [expr {$y - $stack_gap - $big_height}]
    place_at $inst $core_left $y R180
  }

  # The west spine holds the lane port, the front end and the row store's word registers and hold buffers.
  # The east spine holds three iterations and the pin strips of six macros, about twice the cells.
  set west_spine 44.0
  set middle_x [expr {$core_left + $big_width + $west_spine}]
  set y [expr {$core_top + $stack_gap}]
  foreach inst $vertical {
    set y [expr {$y - $stack_gap - $big_height}]
    place_at $inst $middle_x $y R180
  }

  set east_x [expr {$core_right - $big_width}]
  set y [expr {$core_top + $stack_gap}]
  foreach inst $forward {
    set y [expr {$y - $stack_gap - $big_height}]
    place_at $inst $east_x $y MX
  }

  # The flag macro sits at the north edge of the west spine, 20 um clear of the row store's pins.
  set west_channel 20.0
  place_at $flags [expr {$core_left + $big_width + $west_channel}] [expr {$core_top - $small_height}] R180
}

# PIN FRONTS
# No row reaches into the front of a pin run on consecutive M4 tracks, so that each pin can leave
# on its own track and step to M3 or M5 before it meets a cell pin or a rail via.
# pdn_pin_fronts.tcl takes the straps and their vias out of the same strips.
set fronts [macro_pins::fronts $block $macro_pins::front_depth]
if { [llength $fronts] > 0 } {
  puts "floorplan: [llength $fronts] pin fronts, [macro_pins::cut_rows $block $fronts] rows cut"
}
