set block [ord::get_db_block]
set chain_count 8

# SCAN FLOPS
# Centres after the first global placement, in database units.
set flops {}
foreach inst [$block getInsts] {
  if { ![string match {SDFH*} [[$inst getMaster] getName]] } {
    continue
  }
  if { [[$inst findITerm SI] getNet] ne "NULL" } {
    error "scan_stitch: [$inst getName] is stitched already"
  }
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set flop_count [llength $flops]
if { $flop_count < $chain_count } {
  error "scan_stitch: only $flop_count scan flops"
}

# CHAINS BY BAND
# Chain i takes the i-th of eight equal horizontal bands, south to north, and runs west to east
# through it. Inside a band the order snakes up and down columns 5 um wide, to keep hops short.
# lsort is a stable merge sort, so sorting by column after the key keeps the snake.
set dbu [$block getDbUnitsPerMicron]
set column_width [expr {5 * $dbu}]
set flops [lsort -integer -index 2 $flops]
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $chain_count}]
  set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
  set ordered {}
  foreach flop [lrange $flops $first $last] {
    lassign $flop inst x y
    set column [expr {$x / $column_width}]
    set key [expr {$column % 2 == 0 ? $y : -$y}]
    lappend ordered [list $inst $column $key $x]
  }
  set ordered [lsort -integer -index 2 $ordered]
  set ordered [lsort -integer -index 1 $ordered]

  # SCAN IN
  set scan_in [$block findBTerm scan_in\[$chain\]]
  if { $scan_in eq "NULL" } {
    error "scan_stitch: no port scan_in\[$chain\]"
  }
  set net [$scan_in getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block scan_in\[$chain\]]
    $scan_in connect $net
  }

  # HOPS
  # SDFH has QN alone, so every hop inverts. The report gives each chain's inversion count.
  set names {}
  foreach flop $ordered {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if { $net eq "NULL" } {
      set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
      [$inst findITerm QN] connect $net
    }
    lappend names [$inst getName]
  }

  # SCAN OUT
  # Synthesis drives each scan output from a constant through a port buffer, which the floorplan's
  # repair may remove. A buffer that is still there is fed from the chain. Otherwise the port gets
  # a new buffer in front of its pin, so that no scan output meets the logic of the last flop.
  set scan_out [$block findBTerm scan_out\[$chain\]]
  if { $scan_out eq "NULL" } {
    error "scan_stitch: no port scan_out\[$chain\]"
  }
  set port_net [$scan_out getNet]
  set port_buffer ""
  if { $port_net ne "NULL" } {
    foreach iterm [$port_net getITerms] {
      if { [$iterm isOutputSignal] && [string match {BUF*} [[[$iterm getInst] getMaster] getName]] } {
        set port_buffer [$iterm getInst]
      }
    }
  }
  if { $port_buffer eq "" } {
    if { $port_net ne "NULL" } {
      $scan_out disconnect
      if { [llength [$port_net getITerms]] == 0 && [llength [$port_net getBTerms]] == 0 } {
        odb::dbNet_destroy $port_net
      }
    }
    set port_net [odb::dbNet_create $block [$scan_out getName]]
    if { $port_net eq "NULL" } {
      set port_net [odb::dbNet_create $block scan_out_port_$chain]
    }
    $scan_out connect $port_net
    set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] scan_out_buffer_$chain]
    [$port_buffer findITerm Y] connect $port_net
    # The buffer goes to the spine side of the macro column that stands in front of the pin.
    set pin_box [$scan_out getBBox]
    set buffer_x [expr {[$pin_box xMin] - round(3.0 * $dbu)}]
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if { [[$inst getMaster] isBlock] && [$box yMin] <= [$pin_box yMin] && [$box yMax] >= [$pin_box yMin] \
          && [$box xMax] > $buffer_x } {
        set buffer_x [expr {min($buffer_x, [$box xMin] - round(3.0 * $dbu))}]
      }
    }
    $port_buffer setLocation $buffer_x [$pin_box yMin]
    $port_buffer setPlacementStatus PLACED
  }
  [$port_buffer findITerm A] connect $net

  set length [llength $names]
  puts $report "chain $chain scan_in\[$chain\] scan_out\[$chain\] length $length inversions $length"
  foreach name $names {
    puts $report "  $name"
  }
  puts "scan_stitch: chain $chain has $length flops"
}
close $report

# DEAD TIES
# A tie cell that fed only the scan outputs is left with no load.
foreach inst [$block getInsts] {
  if { ![string match {TIE*} [[$inst getMaster] getName]] } {
    continue
  }
  set output_net NULL
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      set output_net [$iterm getNet]
    }
  }
  if { $output_net eq "NULL" } {
    odb::dbInst_destroy $inst
  } elseif { [llength [$output_net getITerms]] == 1 && [llength [$output_net getBTerms]] == 0 } {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
  }
}

global_connect
