# LANE BAND
# The lane and scan signals cross the macro columns on M6. Take the M6 straps and the V5 and V6
# cuts out of their band, so the supply stacks leave its tracks free. M5 and M7 pass through.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band_low  ""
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

set removed 0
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
        if { [lsearch $layers M6] < 0 } {
          continue
        }
      } elseif { [[$sbox getTechLayer] getName] ne "M6" } {
        continue
      }
      odb::dbSBox_destroy $sbox
      incr removed
    }
  }
}
puts "pdn: removed $removed M6 shapes and cuts between [expr {$band_low / double($dbu)}] and [expr {$band_high / double($dbu)}] um"
