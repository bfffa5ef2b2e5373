set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# LIBRARIES
# The slow corner, as the flow's final report analyses it.
foreach vt {LVT RVT SLVT} {
  foreach group {SEQ:220123 INVBUF:220122 SIMPLE:211120 AO:211120 OA:211120} {
    lassign [split $group :] name stamp
    read_liberty [glob $lib_dir/asap7sc7p5t_${name}_${vt}_SS_nldm_${stamp}.lib*]
  }
}
set macro_names {fakeram7_256x256 fakeram7_256x32}
if { [info exists ::env(HBE_MACROS)] && $::env(HBE_MACROS) ne "" } {
  set macro_names $::env(HBE_MACROS)
}
foreach macro $macro_names {
  read_liberty $lib_dir/$macro.lib
}

# PLACED DESIGN
read_db $::env(PLACED_ODB)
read_sdc $::env(FLOW_SDC)
set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
source flow/rc.tcl
estimate_parasitics -placement

# DROP
# Default activity, every M9 strap fed, as in the flow's own analysis of a routed layout.
set failures 0
foreach {net voltage} {VDD 0.63 VSS 0.0} {
  set_pdnsim_net_voltage -net $net -voltage $voltage
  if { [catch { analyze_power_grid -net $net -error_file $::env(OUT_DIR)/$net.rpt -voltage_file $::env(OUT_DIR)/$net.csv } message] } {
    puts "placed_ir: $net not analysed: $message"
    incr failures
  }
}
if { $failures > 0 } {
  exit 1
}
