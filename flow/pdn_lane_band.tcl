# LANE BAND
# The lane and scan signals cross the macro columns and their pin channels on M6. There the M6
# straps and the V5 and V6 cuts are taken out of their band, so the supply leaves its tracks free.
# Over the middle of the spine the straps stay, since the cells under the band draw their current
# through them. M5 and M7 pass through the band everywhere.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set band_low ""
set band_high ""
foreach bterm [$block getBTerms] {
  if { ![string match {lane_*} [$bterm getName]] && ![string match {scan_in*} [$bterm getName]] \
      && ![string match {scan_out*} [$bterm getName]] } {
    continue
  }
  set box [$bterm getBBox]
  if { $band_low eq "" || [$box yMin] < $band_low } {
    set band_low [$box yMin]
  }
  if { $band_high eq "" || [$box yMax] > $band_high } {
    set band_high [$box yMax]
  }
}
if { $band_low eq "" } {
  error "pdn: no lane pins placed"
}
set band_margin [expr {round(1.0 * $dbu)}]
set band_low  [expr {$band_low - $band_margin}]
set band_high [expr {$band_high + $band_margin}]

# The middle keeps its straps from 20 um past the west column to 20 um short of the east column.
set channel [expr {round(20.0 * $dbu)}]
set middle_low [$core xMin]
set middle_high [$core xMax]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  if { [$box xMin] == [$core xMin] && [$box xMax] + $channel > $middle_low } {
    set middle_low [expr {[$box xMax] + $channel}]
  }
  if { [$box xMax] == [$core xMax] && [$box xMin] - $channel < $middle_high } {
    set middle_high [expr {[$box xMin] - $channel}]
  }
}
if { $middle_low >= $middle_high } {
  error "pdn: no middle left between the macro columns"
}

set cut 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if { [$sbox yMax] < $band_low || [$sbox yMin] > $band_high } {
        continue
      }
      if { [$sbox isVia] } {
        set via [$sbox getTechVia]
        if { $via eq "NULL" } {
          set via [$sbox getBlockVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
        if { [lsearch $layers M6] >= 0 && ($x < $middle_low || $x > $middle_high) } {
          odb::dbSBox_destroy $sbox
          incr cut
        }
      } elseif { [[$sbox getTechLayer] getName] eq "M6" } {
        set layer [$sbox getTechLayer]
        set shape [$sbox getWireShapeType]
        set low [expr {max([$sbox xMin], $middle_low)}]
        set high [expr {min([$sbox xMax], $middle_high)}]
        set y_low [$sbox yMin]
        set y_high [$sbox yMax]
        odb::dbSBox_destroy $sbox
        if { $low < $high } {
          odb::dbSBox_create $swire $layer $low $y_low $high $y_high $shape
        }
        incr cut
      }
    }
  }
}
puts "pdn: $cut M6 straps and cuts cut back between [expr {$band_low / double($dbu)}] and\
  [expr {$band_high / double($dbu)}] um, outside [expr {$middle_low / double($dbu)}] to\
  [expr {$middle_high / double($dbu)}] um"
