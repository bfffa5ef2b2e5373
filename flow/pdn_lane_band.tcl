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

# Straps are cut over every macro that the band crosses. With two iterations the cut reaches 20 um in
# front of the pin edge. With three the cut stops at the macro's 1 um halo, because a 20 um channel
# would take the straps off half of the east spine, whose cells under the band draw their current
# through them.
set iterations 0
foreach inst [$block getInsts] {
  if { [string match {*u_forward.u_macro} [string map {\\ ""} [$inst getName]]] } {
    incr iterations
  }
}
set channel [expr {round(($iterations == 2 ? 20.0 : 1.0) * $dbu)}]
set blocked {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  if { [$box yMax] < $band_low || [$box yMin] > $band_high } {
    continue
  }
  if { [$inst getOrient] in {MY R180} } {
    lappend blocked [list [$box xMin] [expr {[$box xMax] + $channel}]]
  } else {
    lappend blocked [list [expr {[$box xMin] - $channel}] [$box xMax]]
  }
}
set kept {}
set low [$core xMin]
foreach stretch [lsort -integer -index 0 $blocked] {
  lassign $stretch blocked_low blocked_high
  if { $blocked_low > $low && $low < [$core xMax] } {
    lappend kept [list $low [expr {min($blocked_low, [$core xMax])}]]
  }
  set low [expr {max($low, $blocked_high)}]
}
if { $low < [$core xMax] } {
  lappend kept [list $low [$core xMax]]
}
if { [llength $kept] == 0 } {
  error "pdn: no spine left between the macro columns"
}
proc in_kept { low high kept } {
  foreach stretch $kept {
    if { $low >= [lindex $stretch 0] && $high <= [lindex $stretch 1] } {
      return 1
    }
  }
  return 0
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
        if { [lsearch $layers M6] >= 0 && ![in_kept [$sbox xMin] [$sbox xMax] $kept] } {
          odb::dbSBox_destroy $sbox
          incr cut
        }
      } elseif { [[$sbox getTechLayer] getName] eq "M6" } {
        set layer [$sbox getTechLayer]
        set shape [$sbox getWireShapeType]
        set x_low [$sbox xMin]
        set x_high [$sbox xMax]
        set y_low [$sbox yMin]
        set y_high [$sbox yMax]
        odb::dbSBox_destroy $sbox
        foreach stretch $kept {
          set low [expr {max($x_low, [lindex $stretch 0])}]
          set high [expr {min($x_high, [lindex $stretch 1])}]
          if { $low < $high } {
            odb::dbSBox_create $swire $layer $low $y_low $high $y_high $shape
          }
        }
        incr cut
      }
    }
  }
}
set spans [lmap stretch $kept { format "%.3f to %.3f" {*}[lmap x $stretch { expr {$x / double($dbu)} }] }]
puts "pdn: $cut M6 straps and cuts cut back between [expr {$band_low / double($dbu)}] and\
  [expr {$band_high / double($dbu)}] um, kept at [join $spans {, }] um"

# PIN FRONTS
# Cut after the band, so that a strap piece left without its V5 cuts there counts as floating.
source [file join [file dirname [info script]] pdn_pin_fronts.tcl]
