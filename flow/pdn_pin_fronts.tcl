# PIN FRONT CUT-OUTS
# The M5 straps and the via stacks from M2 to M6 are taken out of the pin fronts, and a little way
# over the macro edge, so that no via pad lands on an M4 or M3 track that a pin needs to leave on.
# The rails on M1 and M2 and their own vias stay. They end at the rows beside the front and draw
# their current from the stacks beyond it.
source [file join [file dirname [info script]] macro_pins.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fronts [macro_pins::fronts $block $macro_pins::front_depth $macro_pins::strap_into]

set straps 0
set vias 0
set pieces_left {}
if { [llength $fronts] > 0 } {
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        if { ![macro_pins::overlaps $box $fronts] } {
          continue
        }
        if { [$sbox isVia] } {
          set via [$sbox getTechVia]
          if { $via eq "NULL" } {
            set via [$sbox getBlockVia]
          }
          if { [[$via getBottomLayer] getName] in {M2 M3 M4 M5} } {
            odb::dbSBox_destroy $sbox
            incr vias
          }
          continue
        }
        set layer [$sbox getTechLayer]
        if { [$layer getName] in {M3 M4} } {
          odb::dbSBox_destroy $sbox
          continue
        }
        if { [$layer getName] ne "M5" } {
          continue
        }
        # Vertical strap: keep what lies below and above every front that it crosses.
        set shape [$sbox getWireShapeType]
        lassign $box x_low y_low x_high y_high
        odb::dbSBox_destroy $sbox
        set pieces [list [list $y_low $y_high]]
        foreach front $fronts {
          lassign $front front_x_low front_y_low front_x_high front_y_high
          if { $x_low >= $front_x_high || $x_high <= $front_x_low } {
            continue
          }
          set cut {}
          foreach piece $pieces {
            lassign $piece low high
            if { $low < $front_y_low } {
              lappend cut [list $low [expr {min($high, $front_y_low)}]]
            }
            if { $high > $front_y_high } {
              lappend cut [list [expr {max($low, $front_y_high)}] $high]
            }
          }
          set pieces $cut
        }
        foreach piece $pieces {
          lassign $piece low high
          lappend pieces_left [list $swire $layer $x_low $low $x_high $high $shape]
        }
        incr straps
      }
    }
  }
}
# A piece of strap that no via reaches any more, such as the one between two fronts of a macro,
# is left out, because it would float.
set floating 0
set landings {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if { ![$sbox isVia] } {
        continue
      }
      set via [$sbox getTechVia]
      if { $via eq "NULL" } {
        set via [$sbox getBlockVia]
      }
      if { [[$via getBottomLayer] getName] in {M4 M5} || [[$via getTopLayer] getName] eq "M5" } {
        lappend landings [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
}
foreach piece $pieces_left {
  lassign $piece swire layer x_low low x_high high shape
  if { [macro_pins::overlaps [list $x_low $low $x_high $high] $landings] } {
    odb::dbSBox_create $swire $layer $x_low $low $x_high $high $shape
  } else {
    incr floating
  }
}

puts "pdn: [llength $fronts] pin fronts, $straps M5 straps cut, $vias supply vias and $floating floating strap pieces taken out"
