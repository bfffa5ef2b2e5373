set failures {}
proc fail { text } {
  global failures
  lappend failures $text
  puts "FAIL: $text"
}

proc env_or { name default } {
  if { [info exists ::env($name)] } {
    return $::env($name)
  }
  return $default
}

# DESIGN
# The level's macros, as its design file names them.
set macro_names [env_or HBE_MACROS {fakeram7_256x256 fakeram7_256x32}]
# A database from the router, or a DEF with the kit's LEFs for any OpenROAD.
if { [info exists ::env(PLACED_DEF)] } {
  set platform $::env(FLOW_HOME)/platforms/asap7
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macro_names {
    read_lef $platform/lef/$macro.lef
  }
  read_def $::env(PLACED_DEF)
} else {
  read_db $::env(PLACED_ODB)
}
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um { value } {
  return [expr {$value / double($::dbu)}]
}

# FLOW SETTINGS
set settings {}
set config [open [env_or FLOW_CONFIG flow/config.mk]]
foreach line [split [read $config] "\n"] {
  if { [regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value] } {
    dict set settings $name $value
  }
}
close $config
foreach {name expected} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7 MIN_CLK_ROUTING_LAYER M5} {
  if { ![dict exists $settings $name] || [dict get $settings $name] ne $expected } {
    fail "flow setting $name is not $expected"
  }
}

# OUTLINE
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {$core_height / $core_width}]
puts [format "outline: core %.3f x %.3f um, height over width %.3f" $core_width $core_height $aspect]
if { $aspect < 1.2 || $aspect > 1.5 } {
  fail [format "core height over width %.3f lies outside 1.2 to 1.5" $aspect]
}

# UTILIZATION
# Starting utilization counts the synthesized cells and the macros over the core. The netlist is
# read for its instance masters only, and their areas come from the loaded LEFs.
set core_area [expr {$core_width * $core_height}]
set netlist_name [env_or SYNTH_NETLIST build/synth/kingsnake_hbe.v]
set netlist [open $netlist_name]
set synth_area 0.0
set synth_cells 0
foreach line [split [read $netlist] "\n"] {
  if { ![regexp {^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\(} $line -> master_name] } {
    continue
  }
  if { $master_name eq "module" } {
    continue
  }
  set master [$db findMaster $master_name]
  if { $master eq "NULL" } {
    fail "netlist master $master_name is not in the loaded LEFs"
    continue
  }
  set synth_area [expr {$synth_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  incr synth_cells
}
close $netlist
if { $synth_cells == 0 } {
  fail "no cell read from $netlist_name"
}
set start_utilization [expr {100.0 * $synth_area / $core_area}]
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } {
    set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set placed_utilization [expr {100.0 * $placed_area / $core_area}]
puts [format "utilization: %.1f%% at synthesis (%d cells and macros, %.0f um2), %.1f%% placed" \
  $start_utilization $synth_cells $synth_area $placed_utilization]
# The outline was sized at 54.0% for the first netlist and is frozen. Later revisions may fill it
# a little more (revision 2's carry-save steps for the 800 ps grade reach 55.7%), but more than
# three points over would crowd it, and less than 53% would leave it too large.
if { $start_utilization < 53.0 || $start_utilization > 57.0 } {
  fail [format "starting utilization %.1f%% is outside 53 to 57%%" $start_utilization]
}

# MACROS
# Each is found by master and instance path, below the block's instance in a derivative's top and
# without the generate scope g_sram of the wrappers. At two
# iterations the west column pins face east (MY), the east column pins face west (R0), and the two spine
# macros face east. With 64x256 macros a column holds four, and the flag macro ends the west column.
# At three every macro stands upside down: the west and middle columns face east (R180), the east
# column faces west (MX). The outer columns are flush with the core edges.
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    dict set macros [string map {\\ "" .g_sram. .} [$inst getName]] $inst
  }
}
set prefix ""
foreach path [dict keys $macros] {
  if { [regexp {^(.*\.)?u_row_store\.u_row_a\.u_macro$} $path -> prefix] } {
    break
  }
}
set iterations [llength [lsearch -all -glob [dict keys $macros] *u_iteration.u_forward.u_macro]]
set iteration_1 ${prefix}u_smoother.g_iteration\[0\].u_iteration
set iteration_2 ${prefix}u_smoother.g_iteration\[1\].u_iteration
set iteration_3 ${prefix}u_smoother.g_iteration\[2\].u_iteration
set big [lindex $macro_names 0]
set small [lindex $macro_names 1]
if { [dict exists $macros ${prefix}u_row_store.u_row_a.u_macro] } {
  set big [[[dict get $macros ${prefix}u_row_store.u_row_a.u_macro] getMaster] getName]
}
if { $big ni $macro_names } {
  fail "the row store macro is a $big, which the level does not name"
}
# A column holds as many macros as fit the core height 1.2 um apart: three 256x256, four 64x256.
set big_master [$db findMaster $big]
set per_column [expr {$big_master eq "NULL" ? 0 : ([$core dy] + round(1.2 * $dbu)) / ([$big_master getHeight] + round(1.2 * $dbu))}]
if { $iterations == 2 && $per_column >= 4 } {
  set expected [list \
    ${prefix}u_row_store.u_row_a.u_macro $big MY west 0 \
    ${prefix}u_row_store.u_row_b.u_macro $big MY west 1 \
    ${prefix}u_smoother.u_row_codes.u_macro $big MY west 2 \
    ${prefix}u_detector.u_flags.u_macro $small MY west 3 \
    $iteration_1.u_forward.u_macro $big R0 east 0 \
    $iteration_1.u_vertical.u_macro $big R0 east 1 \
    $iteration_2.u_forward.u_macro $big R0 east 2 \
    $iteration_2.u_vertical.u_macro $big R0 east 3]
} elseif { $iterations == 3 } {
  set expected [list \
    ${prefix}u_row_store.u_row_a.u_macro $big R180 west 0 \
    ${prefix}u_row_store.u_row_b.u_macro $big R180 west 1 \
    ${prefix}u_smoother.u_row_codes.u_macro $big R180 west 2 \
    $iteration_1.u_vertical.u_macro $big R180 middle 0 \
    $iteration_2.u_vertical.u_macro $big R180 middle 1 \
    $iteration_3.u_vertical.u_macro $big R180 middle 2 \
    $iteration_1.u_forward.u_macro $big MX east 0 \
    $iteration_2.u_forward.u_macro $big MX east 1 \
    $iteration_3.u_forward.u_macro $big MX east 2 \
    ${prefix}u_detector.u_flags.u_macro $small R180 spine north]
} else {
  set expected [list \
    ${prefix}u_row_store.u_row_a.u_macro $big MY west 0 \
    ${prefix}u_row_store.u_row_b.u_macro $big MY west 1 \
    ${prefix}u_smoother.u_row_codes.u_macro $big MY west 2 \
    $iteration_1.u_forward.u_macro $big R0 east 0 \
    $iteration_1.u_vertical.u_macro $big R0 east 1 \
    $iteration_2.u_forward.u_macro $big R0 east 2 \
    $iteration_2.u_vertical.u_macro $big MY spine south \
    ${prefix}u_detector.u_flags.u_macro $small MY spine north]
}
if { [dict size $macros] != [llength $expected] / 5 } {
  fail "[dict size $macros] macros placed, [expr {[llength $expected] / 5}] expected"
}
set flush_tolerance [expr {round(0.5 * $dbu)}]
foreach {path master_name orientation place slot} $expected {
  if { ![dict exists $macros $path] } {
    fail "no macro at $path"
    continue
  }
  set inst [dict get $macros $path]
  set box [$inst getBBox]
  if { [[$inst getMaster] getName] ne $master_name } {
    fail "$path is [[$inst getMaster] getName], not $master_name"
  }
  if { [$inst getOrient] ne $orientation } {
    fail "$path has orientation [$inst getOrient], not $orientation"
  }
  if { [$inst getPlacementStatus] ni {FIRM LOCKED} } {
    fail "$path is [$inst getPlacementStatus], not fixed"
  }
  set height [$box dy]
  switch $place {
    west {
      if { abs([$box xMin] - [$core xMin]) > $flush_tolerance } {
        fail "$path is not flush with the west core edge"
      }
    }
    east {
      if { abs([$box xMax] - [$core xMax]) > $flush_tolerance } {
        fail "$path is not flush with the east core edge"
      }
    }
    spine - middle {
      if { [$box xMin] <= [$core xMin] + $flush_tolerance || [$box xMax] >= [$core xMax] - $flush_tolerance } {
        fail "$path is not inside the spine"
      }
    }
  }
  if { $place eq "middle" } {
    if { [info exists middle_x] && [$box xMin] != $middle_x } {
      fail "$path is out of line with the middle column"
    }
    set middle_x [$box xMin]
  }
  # A column starts at the north edge, and each macro stands at most 2 um below the one above.
  if { $place ne "spine" } {
    if { $slot == 0 } {
      set top [$core yMax]
      set gap $flush_tolerance
    } else {
      set top $column_bottom($place)
      set gap [expr {2 * $dbu}]
    }
    if { [$box yMax] > $top || [$box yMax] < $top - $gap } {
      fail "$path is not macro [expr {$slot + 1}] of its column from the north"
    }
    set column_bottom($place) [$box yMin]
  } elseif { $slot eq "south" && abs([$box yMin] - [$core yMin]) > $flush_tolerance } {
    fail "$path is not at the south core edge"
  } elseif { $slot eq "north" && abs([$box yMax] - [$core yMax]) > $flush_tolerance } {
    fail "$path is not at the north core edge"
  }
}

# PIN CHANNELS
# No macro may stand within the channel in front of another's pin edge.
set channel [expr {round([env_or PIN_CHANNEL 15.0] * $dbu)}]
dict for {path inst} $macros {
  set box [$inst getBBox]
  if { [$inst getOrient] in {MY R180} } {
    set front [list [$box xMax] [$box yMin] [expr {[$box xMax] + $channel}] [$box yMax]]
  } else {
    set front [list [expr {[$box xMin] - $channel}] [$box yMin] [$box xMin] [$box yMax]]
  }
  dict for {other_path other} $macros {
    if { $other eq $inst } {
      continue
    }
    set other_box [$other getBBox]
    if { [$other_box xMin] < [lindex $front 2] && [$other_box xMax] > [lindex $front 0] \
        && [$other_box yMin] < [lindex $front 3] && [$other_box yMax] > [lindex $front 1] } {
      fail "$other_path stands in the pin channel of $path"
    }
  }
}

# KEEP-OUTS
# No row may reach into the halo of a macro, so no legal cell can. Cells of a global placement may
# still sit between rows.
set halo [expr {round([dict get $settings MACRO_ROWS_HALO_X] * $dbu) - 1}]
set close_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  dict for {path macro} $macros {
    set macro_box [$macro getBBox]
    if { [$box xMin] < [$macro_box xMax] + $halo && [$box xMax] > [$macro_box xMin] - $halo \
        && [$box yMin] < [$macro_box yMax] + $halo && [$box yMax] > [$macro_box yMin] - $halo } {
      incr close_rows
    }
  }
}
if { $close_rows > 0 } {
  fail "$close_rows rows reach into a macro halo"
}
# PIN FRONTS
# In front of each run of macro pins on consecutive M4 tracks, no row, no placed cell, no M5 strap
# and no supply via from M2 up to M6. The rails of the rows beside a front may touch it.
source flow/macro_pins.tcl
set fronts [macro_pins::fronts $block $macro_pins::front_depth]
set cut_outs [macro_pins::fronts $block $macro_pins::front_depth $macro_pins::strap_into]
puts "pin fronts: [llength $fronts]"
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [macro_pins::overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $fronts] } {
    fail "row [$row getName] reaches into a pin front"
  }
}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] || ![$inst isPlaced] } {
    continue
  }
  set box [$inst getBBox]
  if { [macro_pins::overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $fronts] } {
    fail "[$inst getName] is placed in a pin front"
  }
}
set front_shapes 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if { $net eq "NULL" } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if { ![macro_pins::overlaps [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] $cut_outs] } {
        continue
      }
      if { [$sbox isVia] } {
        set via [$sbox getTechVia]
        if { $via eq "NULL" } {
          set via [$sbox getBlockVia]
        }
        set bottom [[$via getBottomLayer] getName]
      } else {
        set bottom [[$sbox getTechLayer] getName]
      }
      if { $bottom in {M3 M4 M5} || ($bottom eq "M2" && [$sbox isVia]) } {
        incr front_shapes
      }
    }
  }
}
if { $front_shapes > 0 } {
  fail "$front_shapes supply shapes from M3 to M5 or vias from M2 to M6 stand in the pin fronts"
}

# PINS
# Lanes and scan on M6 on the west and east edges around mid-height, the rest on the edges that
# the specification names.
proc pin_box { bterm } {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes $box
    }
  }
  return $boxes
}
proc pin_side { box } {
  set die [$::block getDieArea]
  if { [$box xMin] == [$die xMin] } { return west }
  if { [$box xMax] == [$die xMax] } { return east }
  if { [$box yMin] == [$die yMin] } { return south }
  if { [$box yMax] == [$die yMax] } { return north }
  return inside
}
set band_low ""
set band_high ""
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  switch -glob $name {
    lane_in_* - scan_in* { set side west }
    lane_out_* - scan_out* { set side east }
    res_* - clk - rst_n { set side south }
    scan_en - test_mode { set side north }
    default {
      fail "port $name has no planned edge"
      continue
    }
  }
  set boxes [pin_box $bterm]
  if { [llength $boxes] != 1 } {
    fail "port $name has [llength $boxes] pin shapes"
    continue
  }
  set box [lindex $boxes 0]
  if { [pin_side $box] ne $side } {
    fail "port $name is on the [pin_side $box] edge, not $side"
  }
  if { $side in {west east} } {
    if { [[$box getTechLayer] getName] ne "M6" } {
      fail "port $name is on [[$box getTechLayer] getName], not M6"
    }
    if { $band_low eq "" || [$box yMin] < $band_low } { set band_low [$box yMin] }
    if { $band_high eq "" || [$box yMax] > $band_high } { set band_high [$box yMax] }
  }
  if { $name eq "clk" } {
    set middle [expr {([$die xMin] + [$die xMax]) / 2}]
    if { abs(([$box xMin] + [$box xMax]) / 2 - $middle) > $dbu } {
      fail "clk is not at the middle of the south edge"
    }
  }
}
if { $band_low ne "" } {
  set middle [expr {([$die yMin] + [$die yMax]) / 2.0}]
  set band_middle [expr {($band_low + $band_high) / 2.0}]
  puts [format "lane band: %.3f to %.3f um" [um $band_low] [um $band_high]]
  if { abs($band_middle - $middle) > 0.05 * [$die dy] } {
    fail "the lane band is not at mid-height"
  }
  # Over every macro that the band crosses, no supply shape on M6 and no V5 or V6 cut may stand in the
  # band. The clear stretch reaches 20 um in front of the pin edge with two iterations and 1 um, the
  # halo, with three. The spines keep their straps between.
  set channel [expr {round(($iterations == 2 ? 20.0 : 1.0) * $dbu)}]
  set stretches {}
  dict for {path inst} $macros {
    set box [$inst getBBox]
    if { [$box yMax] < $band_low || [$box yMin] > $band_high } {
      continue
    }
    if { [$inst getOrient] in {MY R180} } {
      lappend stretches [list [$box xMin] [expr {[$box xMax] + $channel}]]
    } else {
      lappend stretches [list [expr {[$box xMin] - $channel}] [$box xMax]]
    }
  }
  proc in_stretch { low high stretches } {
    foreach stretch $stretches {
      if { $low < [lindex $stretch 1] && $high > [lindex $stretch 0] } {
        return 1
      }
    }
    return 0
  }
  set blocked 0
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if { $net eq "NULL" } {
      fail "no supply net $net_name"
      continue
    }
    foreach swire [$net getSWires] {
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
        } else {
          set layers [list [[$sbox getTechLayer] getName]]
        }
        if { [lsearch $layers M6] >= 0 && ([$sbox xMin] < [$core xMin] || [$sbox xMax] > [$core xMax] \
            || [in_stretch [$sbox xMin] [$sbox xMax] $stretches]) } {
          incr blocked
        }
      }
    }
  }
  if { $blocked > 0 } {
    fail "$blocked supply shapes on M6 or its cuts stand in the lane band over a macro or its pin channel"
  }
}

# SUPPLY PINS
foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  if { $bterm eq "NULL" } {
    fail "no supply port $net_name"
    continue
  }
  set layers {}
  foreach box [pin_box $bterm] {
    lappend layers [[$box getTechLayer] getName]
  }
  if { [llength $layers] == 0 || [llength [lsearch -all -inline -not $layers M9]] > 0 } {
    fail "supply port $net_name is on [lsort -unique $layers], not M9 alone"
  }
}

# SIGNAL LAYERS
# Only supply wires may use M8 and M9. A placed design has no signal wires yet. A routed one is
# judged from the NETS section of its DEF (PLACED_DEF or ROUTED_DEF).
set routed 0
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL" } {
    set routed 1
    break
  }
}
set def_name [env_or ROUTED_DEF [env_or PLACED_DEF ""]]
if { $routed && $def_name eq "" } {
  fail "the design is routed, but no DEF was given to read its signal layers from"
} elseif { $routed } {
  set def [open $def_name]
  set in_nets 0
  set high_wires 0
  while { [gets $def line] >= 0 } {
    if { [regexp {^NETS\s} $line] } {
      set in_nets 1
    } elseif { [regexp {^END NETS} $line] } {
      break
    } elseif { $in_nets && [regexp {\m(M8|M9)\M} $line] } {
      incr high_wires
    }
  }
  close $def
  if { !$in_nets } {
    fail "no NETS section in $def_name"
  }
  if { $high_wires > 0 } {
    fail "$high_wires signal wire segments on M8 or M9"
  }
}

# A floorplan has no chains yet. They are stitched after the first global placement.
if { [env_or CHECK_STAGE placed] eq "floorplan" } {
  puts "scan chains: not checked at the floorplan stage"
  if { [llength $failures] > 0 } {
    puts "check_floorplan: [llength $failures] failures"
    exit 1
  }
  puts "check_floorplan: PASS, scan chains not checked"
  exit 0
}

# SCAN CHAINS
# Each chain runs from scan_in[i] through SI and QN of its flops to scan_out[i], directly or through
# one port buffer. Every scan flop lies on exactly one chain.
proc net_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  return $loads
}

# Buffers, inverters and delay cells that repair puts on scan and enable nets: {kind output_net}.
# Placement repair may buffer scan_en with the clock inverters (CKINVDC) too.
proc repeater { inst } {
  if { ![regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName] kind] } {
    return {}
  }
  if { $kind eq "CKINV" } {
    set kind INV
  }
  foreach output [$inst getITerms] {
    if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
      return [list $kind [$output getNet]]
    }
  }
  return {}
}
set scan_flops 0
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    incr scan_flops
  }
}
set on_chain 0
set lengths {}
set column_width [expr {round(5.0 * $dbu)}]
for {set chain 0} {$chain < 8} {incr chain} {
  set scan_in [$block findBTerm scan_in\[$chain\]]
  set scan_out [$block findBTerm scan_out\[$chain\]]
  if { $scan_in eq "NULL" || $scan_out eq "NULL" || [$scan_in getNet] eq "NULL" || [$scan_out getNet] eq "NULL" } {
    fail "chain $chain has an open scan port"
    lappend lengths 0
    continue
  }
  # The chain ends where the last QN meets the scan output's net or the input of its port buffer.
  set end_nets [list [$scan_out getNet]]
  foreach iterm [[$scan_out getNet] getITerms] {
    if { [$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]] } {
      lappend end_nets [[[$iterm getInst] findITerm A] getNet]
    }
  }
  set net [$scan_in getNet]
  set length 0
  set inversions 0
  set last_column -1
  set backward 0
  while { true } {
    # Search the net and the repeaters behind it for the next SI.
    set next ""
    set found {}
    set at_end 0
    set search [list $net 0]
    while { [llength $search] > 0 } {
      set search [lassign $search here parity]
      if { $here in $end_nets } {
        set at_end 1
        set end_parity $parity
      }
      foreach iterm [net_loads $here] {
        if { [[$iterm getMTerm] getName] eq "SI" } {
          lappend found [$iterm getInst] $parity
        } elseif { [llength [set onward [repeater [$iterm getInst]]]] > 0 } {
          lappend search [lindex $onward 1] [expr {$parity + ([lindex $onward 0] eq "INV")}]
        }
      }
    }
    if { [llength $found] > 2 } {
      fail "chain $chain forks at net [$net getName]"
    }
    if { [llength $found] == 0 && $at_end } {
      incr inversions $end_parity
      break
    }
    if { [llength $found] == 0 } {
      fail "chain $chain stops at net [$net getName] after $length flops"
      break
    }
    lassign $found next parity
    incr inversions $parity
    # Legalization and repair move flops by a few microns, so a step back of two 5 um columns passes.
    if { [$next isPlaced] } {
      set box [$next getBBox]
      set column [expr {([$box xMin] + [$box xMax]) / 2 / $column_width}]
      if { $column < $last_column - 2 } {
        incr backward
      }
      set last_column $column
    }
    incr length
    incr inversions
    if { $length > $scan_flops } {
      fail "chain $chain loops"
      break
    }
    set net [[$next findITerm QN] getNet]
    if { $net eq "NULL" } {
      fail "chain $chain ends at an open QN of [$next getName]"
      break
    }
  }
  if { $backward > 0 } {
    fail "chain $chain steps west $backward times"
  }
  lappend lengths $length
  incr on_chain $length
  puts "chain $chain: $length flops, $inversions inversions"
}
if { $on_chain != $scan_flops } {
  fail "$on_chain flops on chains, $scan_flops scan flops placed"
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if { $longest - $shortest > 1 } {
  fail "chains range from $shortest to $longest flops"
}

# Every SE pin hangs on scan_en through buffers and pairs of inverters.
set scan_enable [[$block findBTerm scan_en] getNet]
set reached [dict create $scan_enable 0]
set queue [list $scan_enable]
while { [llength $queue] > 0 } {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    set onward [repeater $inst]
    if { [llength $onward] == 0 } {
      continue
    }
    dict set reached [lindex $onward 1] [expr {[dict get $reached $net] ^ ([lindex $onward 0] eq "INV")}]
    lappend queue [lindex $onward 1]
  }
}
set loose 0
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set net [[$inst findITerm SE] getNet]
  if { $net eq "NULL" || ![dict exists $reached $net] || [dict get $reached $net] != 0 } {
    incr loose
  }
}
if { $loose > 0 } {
  fail "$loose scan flops have SE off the scan_en tree or inverted"
}

if { [llength $failures] > 0 } {
  puts "check_floorplan: [llength $failures] failures"
  exit 1
}
puts "check_floorplan: PASS"
