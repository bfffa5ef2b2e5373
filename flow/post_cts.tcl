set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] sram_clock.tcl]

# REGISTER LEAVES
# Nets of the register tree that clock flops in upright phase, leaving out the root. Nets behind a
# clock gate are not part of the tree.
set tree [sram_clock::register_tree $block]
set root [[$block findBTerm clk] getNet]
set leaves {}
dict for {net parity} $tree {
  if { $parity != 0 || $net eq $root || [sram_clock::driver $net] eq "NULL" } {
    continue
  }
  foreach iterm [$net getITerms] {
    set master_name [[[$iterm getInst] getMaster] getName]
    if { [$iterm isInputSignal] && ([string match SDFH* $master_name] || [string match DFF* $master_name]) } {
      lappend leaves $net
      break
    }
  }
}
if { [llength $leaves] == 0 } {
  error "post_cts: no buffered leaf net with flops on the free clock"
}

# SRAM CLOCK GATES
# Each gate takes the place that the SRAM's own buffer had: fed from the input of the nearest leaf
# buffer, at the depth of the registers, and placed in front of the macro's clock pin, so that the
# longer wire is on its input side, where the upper level of the tree drives it.
set step [expr { round(1.5 * $units) }]
set gates {}

# GATE SITES
# Legalization places a gate on the nearest free site, and the sites in front of an SRAM pin may
# be full. On kingsnake_hbe_i3 it took five gates 17 to 37 um from the place where their leads
# were timed: the forward SRAM of iteration 0 timed 3.0 ps ahead at FF with its gate in front of
# the pin, and its routed pin was 1.9 ps behind with the gate 36 um away. A level that sets
# SRAM_GATE_FIRM puts each gate on the legal site nearest that place, free of fixed cells, and
# holds it there (FIRM), so that legalization moves the cells around the gate instead and the
# lead timed below is the lead of the gate's own place.
set firm_gates [expr { [info exists ::env(SRAM_GATE_FIRM)] && $::env(SRAM_GATE_FIRM) eq "1" }]
proc gate_site { block gate x y } {
  set units [$block getDbUnitsPerMicron]
  set reach [expr { 20 * $units }]
  set width [[$gate getMaster] getWidth]
  set height [[$gate getMaster] getHeight]
  set obstacles {}
  foreach inst [$block getInsts] {
    if { $inst eq $gate || ![$inst isFixed] } {
      continue
    }
    set box [$inst getBBox]
    if { [$box xMax] < $x - 2 * $reach || [$box xMin] > $x + 2 * $reach \
      || [$box yMax] < $y - 2 * $reach || [$box yMin] > $y + 2 * $reach } {
      continue
    }
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box yMax] - [$box yMin] != $height } {
      continue
    }
    set dy [expr { abs([$box yMin] + $height / 2 - $y) }]
    if { $dy > $reach } {
      continue
    }
    set site_width [[$row getSite] getWidth]
    set origin_x [lindex [$row getOrigin] 0]
    set first [expr { $origin_x }]
    set last [expr { [$box xMax] - $width }]
    if { $last < $first } {
      continue
    }
    set wanted [expr { $origin_x + round(double($x - $origin_x) / $site_width) * $site_width }]
    set wanted [expr { min(max($wanted, $first), $origin_x + (($last - $origin_x) / $site_width) * $site_width) }]
    for { set step 0 } { $step * $site_width <= $reach } { incr step } {
      set found ""
      foreach candidate [lsort -unique [list [expr { $wanted - $step * $site_width }] [expr { $wanted + $step * $site_width }]]] {
        if { $candidate < $first || $candidate > $last } {
          continue
        }
        set free 1
        foreach obstacle $obstacles {
          lassign $obstacle low_x low_y high_x high_y
          if { $candidate < $high_x && $candidate + $width > $low_x && [$box yMin] < $high_y && [$box yMax] > $low_y } {
            set free 0
            break
          }
        }
        if { $free } {
          set found $candidate
          break
        }
      }
      if { $found ne "" } {
        set cost [expr { abs($found - $x) + $dy }]
        if { $best eq "" || $cost < [lindex $best 0] } {
          set best [list $cost $found [$box yMin] [$row getOrient]]
        }
        break
      }
    }
  }
  if { $best eq "" } {
    error "post_cts: no free site for [$gate getName] within 20 um of its place"
  }
  return [lrange $best 1 end]
}
foreach macro [sram_clock::macros $block] {
  set faults [sram_clock::gate_faults $block $macro]
  if { [llength $faults] > 0 } {
    error "post_cts: [join $faults {; }]"
  }
  set gate [$block findInst [sram_clock::gate_name $macro]]
  set gate_clock [$gate findITerm CLK]
  if { [$gate_clock getNet] ne "NULL" } {
    error "post_cts: [$gate getName]/CLK is already on [[$gate_clock getNet] getName]"
  }
  set pin_box [[$macro findITerm clk] getBBox]
  set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
  set pin_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]

  set nearest ""
  set best_distance ""
  foreach net $leaves {
    set box [[[sram_clock::driver $net] getInst] getBBox]
    set distance [expr { abs([$box xMin] - $pin_x) + abs([$box yMin] - $pin_y) }]
    if { $best_distance eq "" || $distance < $best_distance } {
      set best_distance $distance
      set nearest [[sram_clock::driver $net] getInst]
    }
  }
  set tap [sram_clock::input_net $nearest]
  if { $tap eq "NULL" || ![dict exists $tree $tap] } {
    error "post_cts: the leaf buffer [$nearest getName] has no input on the register tree"
  }
  $gate_clock connect $tap

  if { [$macro getOrient] in {MY R180} } {
    set gate_x [expr { $pin_x + $step }]
  } else {
    set gate_x [expr { $pin_x - $step - [[$gate getMaster] getWidth] }]
  }
  if { $firm_gates } {
    lassign [gate_site $block $gate $gate_x $pin_y] site_x site_y site_orient
    $gate setOrient $site_orient
    $gate setLocation $site_x $site_y
    $gate setPlacementStatus FIRM
  } else {
    $gate setLocation $gate_x $pin_y
    $gate setPlacementStatus PLACED
  }
  lappend gates $macro $gate
  puts "post_cts: [$gate getName] clocked from [$tap getName], the input of [$nearest getName],\
    [expr { $best_distance / $units }] um from the pin"
}
global_connect

# PORT BUDGETS AFTER THE TREE
# The port delays count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(HBE_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM ARRIVAL RULE
# Every SRAM pin must arrive no later than the mean arrival of the registers that launch its
# inputs, at both corners. The flow asks 2 ps more
# than the rule, because this session times the pins 0.2 to 0.3 ps apart from the clock report's
# and before legalization, and a pin 0.2 ps ahead here came out 0.0 ps behind in the report.
# A level may ask more of the search for a new tap below (SRAM_LEAD_MARGIN), because on
# kingsnake_hbe_w512 a pin 2.4 ps ahead here came out 0.8 ps behind at FF on the routed layout.
set rule_margin 2.0
set tap_margin $rule_margin
if { [info exists ::env(SRAM_LEAD_MARGIN)] } {
  set tap_margin $::env(SRAM_LEAD_MARGIN)
}
proc sram_misses { gates margin } {
  set misses {}
  foreach { macro gate } $gates {
    lassign [sram_clock::launch_registers $macro] registers
    foreach scene { slow fast } {
      set arrival [sram_clock::arrival [$macro getName]/clk $scene]
      set mean [lindex [sram_clock::launch_mean $registers $scene] 1]
      puts [format "post_cts: %-58s %-4s pin %6.1f ps  launch mean %6.1f ps  %+6.1f" \
        [$macro getName] $scene $arrival $mean [expr { $arrival - $mean }]]
      if { $arrival > $mean - $margin && $gate ni $misses } {
        lappend misses $gate
      }
    }
  }
  return $misses
}

# A gate that misses moves to the latest tap near its macro that meets the rule at both corners.
# Taps are the inputs of the register tree's buffers within 120 um of the macro pin, tried from the
# latest arrival down. A whole stage up the tree moves the pin 25 to 40 ps, and every ps of lead
# beyond the rule comes off the reset path to the gate's enable, which has the least slack of the
# block at 800 ps.
proc sram_lead { macro } {
  lassign [sram_clock::launch_registers $macro] registers
  set lead ""
  foreach scene { slow fast } {
    set mean [lindex [sram_clock::launch_mean $registers $scene] 1]
    set pin_lead [expr { $mean - [sram_clock::arrival [$macro getName]/clk $scene] }]
    if { $lead eq "" || $pin_lead < $lead } {
      set lead $pin_lead
    }
  }
  return $lead
}

# A tap is also refused if it takes a gate settled before from the rule to below it. Each gate's
# wire loads its tap, an upper net of the tree. On kingsnake_hbe_w512 three gates on one such net made
# the first of them late and sent it a stage up the tree; on the block, at the rule's own margin, the
# flag gate settled 2.8 ps ahead, a row gate then took the same net, the flag pin fell 0.8 ps behind
# at FF, and the stage up put it 66 ps ahead and the skew at 92.7 ps at SS.
proc broken_leads { settled margin } {
  foreach macro $settled {
    if { [sram_lead $macro] < $margin } {
      return 1
    }
  }
  return 0
}

set radius [expr { 120 * $units }]
set misses [sram_misses $gates $tap_margin]
set settled {}
foreach { macro gate } $gates {
  set settled_before $settled
  lappend settled $macro
  if { $gate ni $misses } {
    continue
  }
  set gate_clock [$gate findITerm CLK]
  set tap [$gate_clock getNet]
  set tap_arrival [sram_clock::arrival [sram_clock::pin_name [sram_clock::driver $tap]] slow]
  set pin_box [[$macro findITerm clk] getBBox]
  set candidates {}
  dict for {net parity} $tree {
    if { $parity != 0 || $net eq $root || $net eq $tap } {
      continue
    }
    set net_driver [sram_clock::driver $net]
    if { $net_driver eq "NULL" } {
      continue
    }
    set box [[$net_driver getInst] getBBox]
    if { abs([$box xMin] - [$pin_box xMin]) + abs([$box yMin] - [$pin_box yMin]) > $radius } {
      continue
    }
    set arrival [sram_clock::arrival [sram_clock::pin_name $net_driver] slow]
    if { $arrival < $tap_arrival } {
      lappend candidates [list $arrival $net]
    }
  }
  set guarded {}
  foreach settled_macro $settled_before {
    if { [sram_lead $settled_macro] >= $rule_margin } {
      lappend guarded $settled_macro
    }
  }
  set chosen ""
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    lassign $candidate arrival net
    $gate_clock disconnect
    $gate_clock connect $net
    estimate_parasitics -placement
    set lead [sram_lead $macro]
    if { $lead >= $tap_margin && ![broken_leads $guarded $rule_margin] } {
      set chosen $net
      puts [format "post_cts: %s moved from %s to %s (%.1f ps earlier at its driver), pin lead %.1f ps" \
        [$gate getName] [$tap getName] [$net getName] [expr { $tap_arrival - $arrival }] $lead]
      break
    }
  }
  if { $chosen eq "" } {
    $gate_clock disconnect
    $gate_clock connect $tap
    estimate_parasitics -placement
    puts "post_cts: [$gate getName] has no tap within reach that meets the rule; it stays on [$tap getName]"
  }
}
estimate_parasitics -placement
set misses [sram_misses $gates $rule_margin]

# A gate that still misses moves up the register tree one stage at a time, to the input of the
# buffer that drives its tap, and is timed again, because a leaf that the tree builder hung one
# stage deeper than the others leaves its parent at the depth of an ordinary leaf. The flow stops
# where the next step would reach the clock port's net. Only the rule's margin counts here: a stage
# moves a pin 25 to 40 ps, and kingsnake_hbe_w512's 4 ps sent three gates up the tree, which put
# their pins up to 79 ps ahead and the skew at 98.9 ps at SS.
while { [llength $misses] > 0 } {
  foreach gate $misses {
    set tap [[$gate findITerm CLK] getNet]
    set parent [sram_clock::driver $tap]
    set upper [expr { $parent eq "NULL" ? "NULL" : [sram_clock::input_net [$parent getInst]] }]
    if { $upper eq "NULL" || $upper eq $root } {
      error "post_cts: [$gate getName] misses the arrival rule on [$tap getName], the last stage below the clock port"
    }
    if { ![dict exists $tree $upper] || [dict get $tree $upper] != 0 } {
      error "post_cts: [$gate getName] misses the arrival rule on [$tap getName], which has no upright parent on the register tree"
    }
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect $upper
    puts "post_cts: [$gate getName] moved from [$tap getName] to [$upper getName], the input of [[$parent getInst] getName]"
  }
  estimate_parasitics -placement
  set misses [sram_misses $gates $rule_margin]
}

# The gates and their output nets stay out of repair.
foreach { macro gate } $gates {
  $gate setDoNotTouch 1
  [[$gate findITerm GCLK] getNet] setDoNotTouch 1
}

# REPAIR
# The SRAM inputs need 50 ps of hold against flops beside them. The platform bars the delay cells
# (HB*xp67) with its other small cells, so hold repair would take about five buffers an input.
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose

# SRAM CLOCK STRUCTURE
# Repair and legalization must leave each macro pin on its own gate and each gate on the tree.
set tree [sram_clock::register_tree $block]
foreach { macro gate } $gates {
  set faults [sram_clock::gate_faults $block $macro]
  set gate_clock [[$gate findITerm CLK] getNet]
  if { $gate_clock eq "NULL" || ![dict exists $tree $gate_clock] || [dict get $tree $gate_clock] != 0 } {
    lappend faults "[$gate getName]/CLK is not on the register tree"
  }
  if { [llength $faults] > 0 } {
    error "post_cts: [join $faults {; }]"
  }
}
puts "post_cts: [expr { [llength $gates] / 2 }] SRAM clock gates on the register tree"
