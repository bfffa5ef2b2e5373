# PIN FRONT CUT-OUTS
# The M5 straps and every supply via up to M6 are taken out of the pin fronts, and a little way
# over the macro edge, so that no via pad lands on an M4 or M3 track that a pin needs to leave on.
# The rails on M1 and M2 stay and draw their current from the straps beyond the front.
source [file join [file dirname [info script]] macro_pins.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fronts [macro_pins::fronts $block $macro_pins::front_depth $macro_pins::strap_into]

set straps 0
set vias 0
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
          if { [[$via getBottomLayer] getName] in {M1 M2 M3 M4 M5} } {
            odb::dbSBox_destroy $sbox
            incr vias
          }
          continue
        }
        set layer [$sbox getTechLayer]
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
          if { $high - $low >= round(0.3 * $dbu) } {
            odb::dbSBox_create $swire $layer $x_low $low $x_high $high $shape
          }
        }
        incr straps
      }
    }
  }
}
puts "pdn: [llength $fronts] pin fronts, $straps M5 straps cut and $vias supply vias taken out"
