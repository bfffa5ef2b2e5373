set insertion_limit 350.0
set skew_limit 80.0
set sram_count $::env(CLOCK_SRAMS)
set corners {slow SS fast FF}
set failures {}

# LIBRARIES
# The kit holds a second SIMPLE RVT FF library (250407), so the sets are named as the flow reads them.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
define_corners {*}[dict keys $corners]
dict for {corner tag} $corners {
  foreach vt {LVT RVT SLVT} {
    foreach group {SEQ:220123 INVBUF:220122 SIMPLE:211120 AO:211120 OA:211120} {
      lassign [split $group :] name stamp
      read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_${name}_${vt}_${tag}_nldm_${stamp}.lib*]
    }
  }
  read_liberty -corner $corner $lib_dir/fakeram7_256x256.lib
  read_liberty -corner $corner $lib_dir/fakeram7_256x32.lib
}

# DESIGN
# A routed layout brings one SPEF per corner. Without them the wires are estimated from placement.
if { [info exists ::env(CLOCK_DEF)] } {
  set platform $::env(FLOW_HOME)/platforms/asap7
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram7_256x256.lef
  read_lef $platform/lef/fakeram7_256x32.lef
  read_def $::env(CLOCK_DEF)
} else {
  read_db $::env(CLOCK_DB)
}
read_sdc $::env(CLOCK_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
if { [info exists ::env(CLOCK_SPEF_SLOW)] } {
  read_spef -corner slow $::env(CLOCK_SPEF_SLOW)
  read_spef -corner fast $::env(CLOCK_SPEF_FAST)
  set wires "extracted"
} else {
  estimate_parasitics -placement
  set wires "estimated from placement"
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
set srams [llength [get_cells -hierarchical -filter "ref_name =~ fakeram*"]]
puts "clock_report: [llength $sinks] sinks, [llength $sram_sinks] of them SRAM clock pins of $srams SRAMs, wires $wires"
if { [llength $sinks] == 0 } {
  lappend failures "no register clock pin found"
}
if { $srams != $sram_count || [llength $sram_sinks] != $sram_count } {
  lappend failures "$srams SRAMs in the layout and [llength $sram_sinks] SRAM clock pins clocked, $sram_count expected"
}

# LATENCY BY CORNER
# report_clock_latency gives the earliest and latest sink of the rising edge at each corner.
foreach corner [dict keys $corners] {
  sta::redirect_string_begin
  report_clock_latency -clock clk -corner $corner -digits 1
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
    continue
  }
  set skew [expr {$latest - $earliest}]
  puts [format "%-5s insertion %6.1f to %6.1f ps  skew %5.1f ps  (limits %.0f and %.0f)" \
    $corner $earliest $latest $skew $insertion_limit $skew_limit]
  if { $latest > $insertion_limit } {
    lappend failures "$corner: insertion $latest ps over $insertion_limit"
  }
  if { $skew > $skew_limit } {
    lappend failures "$corner: skew $skew ps over $skew_limit"
  }
}

# SRAM CLOCK PINS
# Listed one by one. get_property gives the latest arrival over the corners.
# A pin that no clock reaches reads an infinite arrival, and it fails.
foreach pin $sram_sinks {
  set arrival [get_property $pin arrival_max_rise]
  if { ![string is double -strict $arrival] || [string match -nocase *inf* $arrival] } {
    puts [format "  %-60s no clock" [get_full_name $pin]]
    lappend failures "[get_full_name $pin] has no clock arrival"
    continue
  }
  puts [format "  %-60s %6.1f ps" [get_full_name $pin] $arrival]
  if { $arrival > $insertion_limit } {
    lappend failures "[get_full_name $pin] arrives at $arrival ps"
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
