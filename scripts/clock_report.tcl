set insertion_limit 350.0
set skew_limit 80.0
set sram_count $::env(CLOCK_SRAMS)
set corner $::env(CLOCK_CORNER)
set stage [expr { [info exists ::env(CLOCK_STAGE)] ? $::env(CLOCK_STAGE) : "routed" }]
set failures {}
if { $corner ni {SS FF} } {
  error "clock_report: corner $corner, SS or FF expected"
}
if { $stage ni {placement tree routed} } {
  error "clock_report: stage $stage, placement, tree or routed expected"
}
source [file join [file dirname [info script]] .. flow sram_clock.tcl]
source [file join [file dirname [info script]] level_macros.tcl]

# LIBRARIES
# The kit holds a second SIMPLE RVT FF library (250407), so the sets are named as the flow reads them.
# One corner a session, so that no arrival mixes corners.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {SEQ:220123 INVBUF:220122 SIMPLE:211120 AO:211120 OA:211120} {
    lassign [split $group :] name stamp
    read_liberty [glob $lib_dir/asap7sc7p5t_${name}_${vt}_${corner}_nldm_${stamp}.lib*]
  }
}
read_macro_liberty $lib_dir

# DESIGN
# A routed layout brings its corner's SPEF. Without it the wires are estimated from placement.
if { [info exists ::env(CLOCK_DEF)] } {
  set platform $::env(FLOW_HOME)/platforms/asap7
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_macro_lef $platform
  read_def $::env(CLOCK_DEF)
} else {
  read_db $::env(CLOCK_DB)
}
set block [ord::get_db_block]
if { $stage ne "placement" } {
  set ::clock_tree_built 1
}
read_sdc $::env(CLOCK_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
if { [info exists ::env(CLOCK_SPEF)] } {
  read_spef $::env(CLOCK_SPEF)
  set wires "extracted"
} else {
  estimate_parasitics -placement
  set wires "estimated from placement"
}
if { $stage ne "placement" } {
  set_propagated_clock [all_clocks]
}

# The tree's own insertion and skew are wanted, so the sign-off derates are taken off here.
unset_timing_derate

# SINKS
# Every clock pin with a timing check, SRAM clock pins included.
set sinks [get_pins -hierarchical -filter "is_register_clock == true"]
set sram_sinks {}
foreach pin $sinks {
  set cell [get_property [get_property $pin instance] liberty_cell]
  if { [string match fakeram* [get_property $cell name]] } {
    lappend sram_sinks $pin
  }
}
# Every SRAM of the level must be clocked: eight in the block, ten at three iterations.
set macros [sram_clock::macros $block]
puts "clock_report: $corner, $stage, [llength $sinks] sinks, [llength $sram_sinks] of them SRAM clock pins of [llength $macros] SRAMs, wires $wires"
if { [llength $sinks] == 0 } {
  lappend failures "no register clock pin found"
}
if { [llength $macros] != $sram_count || [llength $sram_sinks] != $sram_count } {
  lappend failures "[llength $macros] SRAMs in the layout and [llength $sram_sinks] SRAM clock pins clocked, $sram_count expected"
}

# SRAM CLOCK GATES
# Each macro clock pin hangs on its own wrapper's gate, whose clock input is on the clock port's
# net at placement and on the register tree after it.
set tree [sram_clock::register_tree $block]
set root [[$block findBTerm clk] getNet]

# The terms of an enable: the sources of the two inputs of the AND gate that the net comes from
# (through buffers, not inverted), or the net's own source. A functional ECO that holds the SRAMs
# off in reset (ECO1) puts an AND gate in front of the gate's enable and another in front of the
# chip enable, behind its hold buffers, each with the old enable and the reset branch. The gate's
# enable still equals the chip enable when both AND gates take the same two sources, so the
# layout rule then asks for equal terms instead of one source.
proc enable_terms { net } {
  set source [sram_clock::source $net]
  lassign $source source_net parity
  set driver [sram_clock::driver $source_net]
  if { $driver eq "NULL" || $parity != 0 \
      || ![string match AND2x* [[[$driver getInst] getMaster] getName]] } {
    return [list $source]
  }
  set terms {}
  foreach pin {A B} {
    set input [[$driver getInst] findITerm $pin]
    if { $input eq "NULL" || [$input getNet] eq "NULL" } {
      return [list $source]
    }
    lappend terms [sram_clock::source [$input getNet]]
  }
  return [lsort $terms]
}

foreach macro $macros {
  set faults [sram_clock::gate_faults $block $macro]
  set enable_fault "[sram_clock::gate_name $macro]/ENA does not come from the source of [$macro getName]/ce_in"
  set at [lsearch -exact $faults $enable_fault]
  if { $at >= 0 } {
    set gate [$block findInst [sram_clock::gate_name $macro]]
    set enable [[$gate findITerm ENA] getNet]
    set chip_enable [[$macro findITerm ce_in] getNet]
    if { $enable ne "NULL" && $chip_enable ne "NULL" } {
      set enable_terms [enable_terms $enable]
      if { [llength $enable_terms] == 2 && $enable_terms eq [enable_terms $chip_enable] } {
        set faults [lreplace $faults $at $at]
      }
    }
  }
  if { [llength $faults] == 0 } {
    set gate [$block findInst [sram_clock::gate_name $macro]]
    set gate_clock [[$gate findITerm CLK] getNet]
    if { $gate_clock eq "NULL" } {
      lappend faults "[$gate getName]/CLK is not connected"
    } elseif { $stage eq "placement" && [sram_clock::source $gate_clock] ne [list $root 0] } {
      lappend faults "[$gate getName]/CLK is on [$gate_clock getName], not on the clock port's net"
    } elseif { $stage ne "placement" && (![dict exists $tree $gate_clock] || [dict get $tree $gate_clock] != 0) } {
      lappend faults "[$gate getName]/CLK is on [$gate_clock getName], which is not on the register tree"
    }
  }
  foreach fault $faults {
    lappend failures $fault
  }
}

# LATENCY
# report_clock_latency gives the earliest and latest sink of the rising edge.
if { $stage eq "placement" } {
  puts "$corner insertion and skew not measured: the clock is ideal before the tree"
} else {
  sta::redirect_string_begin
  report_clock_latency -clock clk -digits 1
  set text [sta::redirect_string_end]
  set rise [lindex [split [string map {"rise -> rise" "\x01"} $text] "\x01"] 1]
  set earliest ""
  set latest ""
  foreach line [split $rise "\n"] {
    if { [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\s*$} $line -> earliest latest] } {
      break
    }
  }
  if { $earliest eq "" } {
    lappend failures "$corner: no latency line in report_clock_latency"
    puts $text
  } else {
    set skew [expr {$latest - $earliest}]
    puts [format "%-5s insertion %6.1f to %6.1f ps  skew %5.1f ps  (limits %.0f and %.0f)" \
      $corner $earliest $latest $skew $insertion_limit $skew_limit]
    if { $latest > $insertion_limit } {
      lappend failures [format "%s: insertion %.1f ps over %.0f" $corner $latest $insertion_limit]
    }
    if { $skew > $skew_limit } {
      lappend failures [format "%s: skew %.1f ps over %.0f" $corner $skew $skew_limit]
    }
  }
}

# SRAM CLOCK PINS
# Each pin must arrive no later than the mean arrival of the registers that launch its inputs,
# both midway between early and late. The tap is the net that feeds the pin's driver, and the
# parent is the input of the buffer that drives the tap.
puts [format "  %-58s %8s %8s %8s  %s" SRAM pin launch pin-mean "driver, tap"]
foreach macro $macros {
  set name [$macro getName]
  lassign [sram_clock::launch_registers $macro] registers ports others
  set clock_net [[$macro findITerm clk] getNet]
  set driver [expr { $clock_net eq "NULL" ? "NULL" : [sram_clock::driver $clock_net] }]
  set driver_text "no driver"
  set tap_text ""
  set parent_pin ""
  if { $driver ne "NULL" } {
    set driver_inst [$driver getInst]
    set driver_text "[$driver_inst getName] ([[$driver_inst getMaster] getName])"
    set tap [sram_clock::input_net $driver_inst]
    if { $tap ne "NULL" } {
      set tap_text ", tap [$tap getName]"
      set parent [sram_clock::driver $tap]
      if { $parent ne "NULL" && [sram_clock::input_net [$parent getInst]] ne "NULL" } {
        set parent_pin [sram_clock::pin_name [sram_clock::clock_input [$parent getInst]]]
      }
    }
  }
  if { $stage eq "placement" } {
    puts [format "  %-58s %8s %8s %8s  %s%s, %d launching registers" $name "n/m" "n/m" "n/m" \
      $driver_text $tap_text [llength $registers]]
    continue
  }
  if { [catch {
    set arrival [sram_clock::arrival $name/clk]
    lassign [sram_clock::launch_mean $registers] count mean earliest latest
  } message] } {
    puts [format "  %-58s not timed" $name]
    lappend failures "$name: $message"
    continue
  }
  set difference [expr { $arrival - $mean }]
  puts [format "  %-58s %8.1f %8.1f %+8.1f  %s%s" $name $arrival $mean $difference $driver_text $tap_text]
  set detail [format "      %d launching registers from %.1f to %.1f ps" $count $earliest $latest]
  if { $driver ne "NULL" && $tap_text ne "" } {
    append detail [format ", tap %.1f ps" [sram_clock::arrival [sram_clock::pin_name [sram_clock::clock_input $driver_inst]]]]
    set load_times {}
    foreach load [$tap getITerms] {
      if { [$load isInputSignal] && [$load getInst] ne $driver_inst } {
        lappend load_times [sram_clock::arrival [sram_clock::pin_name $load]]
      }
    }
    if { [llength $load_times] > 0 } {
      append detail [format " (%.1f at its other %d loads)" \
        [expr { [tcl::mathop::+ {*}$load_times] / [llength $load_times] }] [llength $load_times]]
    }
  }
  if { $parent_pin ne "" } {
    append detail [format ", parent input %.1f ps" [sram_clock::arrival $parent_pin]]
  }
  if { $ports > 0 || $others > 0 } {
    append detail ", $ports ports and $others macros in the cone"
  }
  puts $detail
  if { $arrival > $insertion_limit } {
    lappend failures "$name/clk arrives at $arrival ps"
  }
  if { $difference > 0 } {
    lappend failures [format "%s/clk arrives %.1f ps after its launching registers' mean" $name $difference]
  }
}

if { [llength $failures] > 0 } {
  foreach failure $failures {
    puts "FAIL: $failure"
  }
  puts "clock_report: FAIL"
  exit 1
}
puts "clock_report: PASS"
