# MACRO PIN PROCEDURES
# Shared by the floorplan, the power grid cut-outs and the floorplan check. Lengths are in um
# unless a name says DBU.
namespace eval macro_pins {
  variable front_depth 3.0   ;# clear strip in front of a dense pin run
  variable strap_into 0.5    ;# the strap cut-out also covers the macro edge above the pins
}

# place_macro rounds y to the 0.048 um M4 pitch to put the SRAM pins on track. Rounding down here
# first keeps a macro that is flush with the north edge inside the core. Upside down (MX, R180), a
# macro's pins are on track half a pitch off that grid, and place_macro rounds it up to there.
proc macro_pins::place_at { inst x y orientation } {
  if { $orientation in {MX R180} } {
    set y [expr {floor(($y + 0.024) / 0.048 + 1e-6) * 0.048 - 0.024}]
  } else {
    set y [expr {floor($y / 0.048 + 1e-6) * 0.048}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# Pin fronts: the strips in front of each run of a macro's signal pins that stand on consecutive
# M4 tracks, as rd_out, wd_in, addr_in and the controls of the 64x256 do. No M4 track beside such a
# pin is free, so each pin can only leave straight ahead on its own track, and the strip in front
# of it must stay clear. The 256x256 and 256x32 have no two signal pins on adjacent tracks and get
# none. Each front is {x_low y_low x_high y_high} in DBU, from `into` inside the pin edge to
# `depth` outside it, and `margin` beyond the first and last pin of the run.
proc macro_pins::fronts { block depth { into 0.0 } { margin 0.5 } } {
  set dbu [$block getDbUnitsPerMicron]
  set pitch [expr {round(0.048 * $dbu)}]
  set depth [expr {round($depth * $dbu)}]
  set into [expr {round($into * $dbu)}]
  set margin [expr {round($margin * $dbu)}]
  set core [$block getCoreArea]
  set fronts {}
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set macro_box [$inst getBBox]
    set pins {}
    foreach iterm [$inst getITerms] {
      if { [[$iterm getMTerm] getSigType] in {POWER GROUND} } {
        continue
      }
      set box [$iterm getBBox]
      lappend pins [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
    }
    set runs {}
    set run {}
    foreach pin [lsort -integer -index 0 $pins] {
      if { [llength $run] > 0 && [lindex $pin 0] - [lindex $run end 0] > $pitch } {
        lappend runs $run
        set run {}
      }
      lappend run $pin
    }
    lappend runs $run
    foreach run $runs {
      if { [llength $run] < 2 } {
        continue
      }
      set y_low [expr {max([lindex $run 0 0] - $margin, [$core yMin])}]
      set y_high [expr {min([lindex $run end 1] + $margin, [$core yMax])}]
      set pin_x [lindex $run 0 2]
      if { $pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x } {
        lappend fronts [list [expr {[$macro_box xMin] - $depth}] $y_low [expr {[$macro_box xMin] + $into}] $y_high]
      } else {
        lappend fronts [list [expr {[$macro_box xMax] - $into}] $y_low [expr {[$macro_box xMax] + $depth}] $y_high]
      }
    }
  }
  return $fronts
}

proc macro_pins::overlaps { box fronts } {
  lassign $box x_low y_low x_high y_high
  foreach front $fronts {
    lassign $front front_x_low front_y_low front_x_high front_y_high
    if { $x_low < $front_x_high && $x_high > $front_x_low && $y_low < $front_y_high && $y_high > $front_y_low } {
      return 1
    }
  }
  return 0
}

# Rows are cut out of every front, so that no cell, tap or rail lands there. Endcaps then close the
# cut rows as they close the rows beside a macro halo.
proc macro_pins::cut_rows { block fronts } {
  set cut 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set spans [list [list [$box xMin] [$box xMax]]]
    foreach front $fronts {
      lassign $front front_x_low front_y_low front_x_high front_y_high
      if { [$box yMin] >= $front_y_high || [$box yMax] <= $front_y_low } {
        continue
      }
      set kept {}
      foreach span $spans {
        lassign $span low high
        if { $low >= $front_x_high || $high <= $front_x_low } {
          lappend kept $span
          continue
        }
        if { $low < $front_x_low } {
          lappend kept [list $low $front_x_low]
        }
        if { $high > $front_x_high } {
          lappend kept [list $front_x_high $high]
        }
      }
      set spans $kept
    }
    if { $spans eq [list [list [$box xMin] [$box xMax]]] } {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set direction [$row getDirection]
    set origin_x [lindex [$row getOrigin] 0]
    set origin_y [lindex [$row getOrigin] 1]
    odb::dbRow_destroy $row
    set piece 0
    foreach span $spans {
      lassign $span low high
      # Whole sites only, on the row's own site grid.
      set first [expr {($low - $origin_x + $site_width - 1) / $site_width}]
      set last [expr {($high - $origin_x) / $site_width}]
      if { $last - $first < 1 } {
        continue
      }
      odb::dbRow_create $block ${name}_$piece $site [expr {$origin_x + $first * $site_width}] $origin_y \
        $orient $direction [expr {$last - $first}] $site_width
      incr piece
    }
    incr cut
  }
  return $cut
}
