# Bumps stand on a 25 um checkerboard over the die, VDD where the row and column sum is even, so
# each rail's bumps are 50 um apart along a row. Each 16 um pad feeds the M9 straps of its net
# under it at three points. The output is the [power] sources of the sign-off configuration.
set pitch 25.0
set pad 16.0

read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]

# M9 STRAPS
foreach net {VDD VSS} {
  set straps($net) {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if { ![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M9" } {
        lappend straps($net) [list [expr {([$sbox xMin] + [$sbox xMax]) / 2.0 / $dbu}] \
          [expr {[$sbox yMin] / double($dbu)}] [expr {[$sbox yMax] / double($dbu)}]]
      }
    }
  }
  if { [llength $straps($net)] == 0 } {
    error "bump_sources: $net has no M9 strap"
  }
  set points($net) {}
}

# PADS
for {set column 0} {($column + 0.5) * $pitch < $width} {incr column} {
  for {set row 0} {($row + 0.5) * $pitch < $height} {incr row} {
    set net [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
    set x [expr {($column + 0.5) * $pitch}]
    set y [expr {($row + 0.5) * $pitch}]
    set fed 0
    foreach strap $straps($net) {
      lassign $strap strap_x strap_bottom strap_top
      if { abs($strap_x - $x) > $pad / 2 } {
        continue
      }
      # A pad in the top or bottom row can reach past the end of the strap.
      foreach dy {-6.0 0.0 6.0} {
        set point_y [expr {$y + $dy}]
        if { $point_y >= $strap_bottom && $point_y <= $strap_top } {
          lappend points($net) [format {["M9", %.3f, %.3f]} $strap_x $point_y]
          set fed 1
        }
      }
    }
    if { $fed == 0 } {
      error "bump_sources: the $net pad at $x $y covers no $net strap"
    }
  }
}

foreach net {VDD VSS} {
  puts "sources.$net = \[[join $points($net) {, }]\]"
}
