set block [ord::get_db_block]
set db [ord::get_db]

# REGISTER TREE
# Walk the tree from the clock port through buffers and inverters. Nets behind a clock gate are
# left out, because the SRAMs run on the free clock.
set clock_port [$block findBTerm clk]
set root [$clock_port getNet]
set parity($root) 0
set queue [list $root]
set leaves {}
while { [llength $queue] > 0 } {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set flops 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if { [regexp {^(BUF|INV|CKINV|CKBUF)} $master_name kind] } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          set next [$output getNet]
          set parity($next) [expr {$parity($net) ^ [string match *INV $kind]}]
          lappend queue $next
        }
      }
    } elseif { [string match {SDFH*} $master_name] || [string match {DFF*} $master_name] } {
      incr flops
    }
  }
  if { $flops > 0 && $parity($net) == 0 && $net ne $root } {
    lappend leaves $net
  }
}
if { [llength $leaves] == 0 } {
  error "post_cts: no buffered leaf net with flops on the free clock"
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# SRAM CLOCK BUFFERS
# Each SRAM gets a buffer of its own, driven from the input of the nearest leaf buffer, so it sits
# at the same depth as the registers and its 25 fF pin loads no register leaf.
set added 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set clock_pin [$inst findITerm clk]
  if { [$clock_pin getNet] ne "NULL" } {
    continue
  }
  set pin_box [$clock_pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  set nearest ""
  set best_distance ""
  foreach net $leaves {
    set driver [driver_of $net]
    if { $driver eq "NULL" } {
      continue
    }
    set box [[$driver getInst] getBBox]
    set distance [expr {abs([$box xMin] - $pin_x) + abs([$box yMin] - $pin_y)}]
    if { $best_distance eq "" || $distance < $best_distance } {
      set best_distance $distance
      set nearest [$driver getInst]
    }
  }
  if { $nearest eq "" } {
    error "post_cts: no leaf buffer for [$inst getName]"
  }

  set input_net ""
  foreach iterm [$nearest getITerms] {
    if { [$iterm isInputSignal] } {
      set input_net [$iterm getNet]
    }
  }
  # The SRAM buffer takes the master of the level above, since a clock pin of 25 fF and its wire
  # load it more than a leaf of registers loads its buffer.
  set master [$nearest getMaster]
  set parent [driver_of $input_net]
  if { $parent ne "NULL" && [string match BUF* [[[$parent getInst] getMaster] getName]] } {
    set master [[$parent getInst] getMaster]
  }
  set suffix [regsub -all {[^A-Za-z0-9_]} [$inst getName] _]
  set buffer [odb::dbInst_create $block $master clkbuf_sram_$suffix]
  set sram_net [odb::dbNet_create $block clknet_sram_$suffix]
  $sram_net setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm connect $input_net
    } elseif { [$iterm isOutputSignal] } {
      $iterm connect $sram_net
    }
  }
  $clock_pin connect $sram_net
  # The buffer goes in front of the clock pin, and the longer wire is on its input side, where the
  # upper level of the tree drives it.
  set step [expr {round(1.5 * [$block getDbUnitsPerMicron])}]
  if { [$inst getOrient] in {MY R180} } {
    set buffer_x [expr {$pin_x + $step}]
  } else {
    set buffer_x [expr {$pin_x - $step - [[$buffer getMaster] getWidth]}]
  }
  $buffer setLocation $buffer_x $pin_y
  $buffer setPlacementStatus PLACED
  incr added
  puts "post_cts: [$inst getName] clocked from the input of [$nearest getName], [expr {$best_distance / [$block getDbUnitsPerMicron]}] um from its pin"
}
global_connect

# PORT BUDGETS AFTER THE TREE
# The port delays count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(HBE_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR
# The SRAM inputs need 50 ps of hold against flops beside them. The platform bars the delay cells
# (HB*xp67) with its other small cells, so hold repair would take about five buffers an input.
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
