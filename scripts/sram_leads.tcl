set corner $::env(LEADS_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7

# LIBRARIES
set lib_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {SEQ:220123 INVBUF:220122 SIMPLE:211120 AO:211120 OA:211120} {
    lassign [split $group :] name stamp
    read_liberty [glob $lib_dir/asap7sc7p5t_${name}_${vt}_${corner}_nldm_${stamp}.lib*]
  }
}
set macro_names {fakeram7_256x256 fakeram7_256x32}
if { [info exists ::env(HBE_MACROS)] && $::env(HBE_MACROS) ne "" } {
  set macro_names $::env(HBE_MACROS)
}
foreach macro $macro_names {
  read_liberty $lib_dir/$macro.lib
}

# LAYOUT
# A routed layout brings its parasitics. A level without one takes its leads from the tree
# stage's DEF, with wires estimated from placement.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_names {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(LEADS_DEF)
if { [info exists ::env(LEADS_SPEF)] && $::env(LEADS_SPEF) ne "" } {
  read_spef $::env(LEADS_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(LEADS_SDC)
set_propagated_clock [all_clocks]
if { ![info exists ::env(LEADS_SPEF)] || $::env(LEADS_SPEF) eq "" } {
  set ::env(PLATFORM_DIR) $platform
  source [file join [file dirname [info script]] .. flow rc.tcl]
  estimate_parasitics -placement
}
source [file join [file dirname [info script]] .. flow sram_clock.tcl]

# LEADS
# Each SRAM's gate clock pin and macro clock pin, and how far each arrives ahead of the mean of
# all registers, which the port budgets count from, and of the registers that launch the macro's
# inputs.
lassign [::clock_arrival::measure clk] clock pins means
set register_mean [expr { [lindex [dict values $means] 0] * 1e12 }]
set block [ord::get_db_block]
set handle [open $::env(LEADS_TABLE) w]
puts $handle "# clock leads at $corner of $::env(LEADS_DEF), written by scripts/sram_leads.tcl"
puts $handle [format "# %-62s %6s %6s" pin "mean" launch]
foreach macro [sram_clock::macros $block] {
  lassign [sram_clock::launch_registers $macro] registers
  set mean [lindex [sram_clock::launch_mean $registers] 1]
  set gate [sram_clock::gate_name $macro]
  foreach pin [list $gate/CLK [$macro getName]/clk] {
    set arrival [sram_clock::arrival $pin]
    puts $handle [format "%-64s %6.1f %6.1f" $pin [expr { $register_mean - $arrival }] [expr { $mean - $arrival }]]
  }
}
close $handle
puts "sram_leads: [llength [sram_clock::macros $block]] SRAMs written to $::env(LEADS_TABLE)"
