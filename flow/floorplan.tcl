set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]

# Synthesis may escape the brackets of generate scopes, so names are compared without backslashes.
proc find_macro { block path master_name } {
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ne $master_name } {
      continue
    }
    if { [string map {\\ ""} [$inst getName]] eq $path } {
      return $inst
    }
  }
  error "floorplan: no $master_name instance at $path"
}

# place_macro rounds y to the 0.048 um M4 pitch to put the SRAM pins on track. Rounding down here
# first keeps a macro that is flush with the north edge inside the core.
proc place_at { inst x y orientation } {
  set y [expr {floor($y / 0.048 + 1e-6) * 0.048}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

set big fakeram7_256x256
set small fakeram7_256x32
set iteration_1 u_smoother.g_iteration\[0\].u_iteration
set iteration_2 u_smoother.g_iteration\[1\].u_iteration

set row_a       [find_macro $block u_row_store.u_row_a.u_macro $big]
set row_b       [find_macro $block u_row_store.u_row_b.u_macro $big]
set row_codes   [find_macro $block u_smoother.u_row_codes.u_macro $big]
set forward_1   [find_macro $block $iteration_1.u_forward.u_macro $big]
set vertical_1  [find_macro $block $iteration_1.u_vertical.u_macro $big]
set forward_2   [find_macro $block $iteration_2.u_forward.u_macro $big]
set vertical_2  [find_macro $block $iteration_2.u_vertical.u_macro $big]
set flags       [find_macro $block u_detector.u_flags.u_macro $small]

set big_width   [expr {[[$row_a getMaster] getWidth] / double($dbu)}]
set big_height  [expr {[[$row_a getMaster] getHeight] / double($dbu)}]
set small_width [expr {[[$flags getMaster] getWidth] / double($dbu)}]
set small_height [expr {[[$flags getMaster] getHeight] / double($dbu)}]

# COLUMNS
# A macro's first pin sits 48 nm above its bottom edge. Abutted, the router could not reach it past
# the obstruction of the macro below (four M4 spacing faults), so the stacked macros stand 1.2 um apart.
set stack_gap 1.2

# West column, mirrored about the y axis so that the pins on the macro's left edge face the spine
set y [expr {$core_top + $stack_gap}]
foreach inst [list $row_a $row_b $row_codes] {
  set y [expr {$y - $stack_gap - $big_height}]
  place_at $inst $core_left $y MY
}

# East column, pins facing west
set east_x [expr {$core_right - $big_width}]
set y [expr {$core_top + $stack_gap}]
foreach inst [list $forward_1 $vertical_1 $forward_2] {
  set y [expr {$y - $stack_gap - $big_height}]
  place_at $inst $east_x $y R0
}

# SPINE
# Channels in front of the west column's pins hold the word registers and hold buffers.
set west_channel 20.0
set spine_left [expr {$core_left + $big_width + $west_channel}]

# Iteration 2's vertical state sits in the south, pins east, facing iteration 2's logic and forward macro.
place_at $vertical_2 $spine_left $core_bottom MY

# The flag macro sits at the north edge above the detector, pins east into the spine.
place_at $flags $spine_left [expr {$core_top - $small_height}] MY
