set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left   [expr {[$die xMin] / double($dbu)}]
set die_right  [expr {[$die xMax] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set die_top    [expr {[$die yMax] / double($dbu)}]

# TRACKS
set m6_offset 0.016
set m6_pitch  0.064
set m5_offset 0.012
set m5_pitch  0.048

# LANE AND SCAN BAND
# West and east pins share one list of track numbers, so every east pin lands on the layer and
# offset of its west partner. Lane k's valid leads its 32 data bits. Scan pins flank the lanes.
set band_pitch 2
set west_pins {}
set east_pins {}
for {set i 0} {$i < 4} {incr i} {
  lappend west_pins scan_in\[$i\]
  lappend east_pins scan_out\[$i\]
}
for {set lane 0} {$lane < 4} {incr lane} {
  lappend west_pins lane_in_valid\[$lane\]
  lappend east_pins lane_out_valid\[$lane\]
  for {set bit 0} {$bit < 32} {incr bit} {
    set i [expr {32 * $lane + $bit}]
    lappend west_pins lane_in_data\[$i\]
    lappend east_pins lane_out_data\[$i\]
  }
}
for {set i 4} {$i < 8} {incr i} {
  lappend west_pins scan_in\[$i\]
  lappend east_pins scan_out\[$i\]
}

set middle [expr {($die_bottom + $die_top) / 2.0}]
set band_tracks [expr {$band_pitch * ([llength $west_pins] - 1)}]
set first_track [expr {round(($middle - $m6_offset) / $m6_pitch) - $band_tracks / 2}]
set track $first_track
foreach west $west_pins east $east_pins {
  set y [expr {$m6_offset + $track * $m6_pitch}]
  place_pin -pin_name $west -layer M6 -location [list $die_left $y] -force_to_die_boundary
  place_pin -pin_name $east -layer M6 -location [list $die_right $y] -force_to_die_boundary
  incr track $band_pitch
}

# SOUTH EDGE
# The clock enters at the middle of the edge. Reset sits just west of it, the result port east of
# it, in front of the last iteration (iteration 2 in the block, 3 in kingsnake_hbe_i3) and the
# normalizer.
set clock_track [expr {round(((($die_left + $die_right) / 2.0) - $m5_offset) / $m5_pitch)}]
place_pin -pin_name clk -layer M5 -location [list [expr {$m5_offset + $clock_track * $m5_pitch}] $die_bottom] \
  -force_to_die_boundary
place_pin -pin_name rst_n -layer M5 \
  -location [list [expr {$m5_offset + ($clock_track - 20) * $m5_pitch}] $die_bottom] -force_to_die_boundary

set result_pins {res_valid res_first res_error res_flag}
for {set i 0} {$i < 8} {incr i} {
  lappend result_pins res_index\[$i\] res_confidence\[$i\]
}
for {set i 0} {$i < 11} {incr i} {
  lappend result_pins res_column\[$i\]
}
set track [expr {$clock_track + 40}]
foreach name $result_pins {
  place_pin -pin_name $name -layer M5 -location [list [expr {$m5_offset + $track * $m5_pitch}] $die_bottom] \
    -force_to_die_boundary
  incr track 20
}

# NORTH EDGE
place_pin -pin_name scan_en -layer M5 \
  -location [list [expr {$m5_offset + ($clock_track - 10) * $m5_pitch}] $die_top] -force_to_die_boundary
place_pin -pin_name test_mode -layer M5 \
  -location [list [expr {$m5_offset + ($clock_track + 10) * $m5_pitch}] $die_top] -force_to_die_boundary
