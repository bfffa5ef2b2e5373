set out [file normalize [lindex $argv 0]]
set file_list [lindex $argv 1]
if {$out eq ""} { error "usage: gatesyn tools/synth.tcl OUT_DIR \[FILE_LIST\] \[NAME=VALUE ...\]" }
file mkdir $out

set_thread_count 4

# LIBRARIES
# LVT is read first, so flops and clock buffers come from it. The SRAM views come last,
# because the first library sets the units (ps, fF).
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach group {SEQ:220123 INVBUF:220122 SIMPLE:211120 AO:211120 OA:211120} {
        lassign [split $group :] name stamp
        set lib [glob -nocomplain $lib_dir/asap7sc7p5t_${name}_${vt}_SS_nldm_${stamp}.lib*]
        if {[llength $lib] != 1} { error "missing Liberty for $name $vt SS" }
        read_liberty $lib
    }
}
# A level names its macros in HBE_MACROS; the block's are the default.
set macros {fakeram7_256x256 fakeram7_256x32}
if {[info exists ::env(HBE_MACROS)] && $::env(HBE_MACROS) ne ""} {
    set macros $::env(HBE_MACROS)
}
foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
}

# The fractional sizes, scan flops and clock gates are barred as in the platform's flow settings.
# DFFHQx4 has no scan twin, and flops come from LVT alone.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL}

# SOURCES
if {$file_list eq ""} {
    set file_list rtl/files.f
}
if {[file exists $file_list]} {
    set sources {}
    set handle [open $file_list]
    foreach line [split [read $handle] \n] {
        set line [string trim $line]
        if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
        if {![file exists $line]} { set line [file join [file dirname $file_list] $line] }
        lappend sources [file normalize $line]
    }
    close $handle
} else {
    set sources [lmap source [lsort [glob rtl/*.sv]] { file normalize $source }]
}
# Parameters of the top after the file list, such as ITERATIONS=3
set parameters {}
foreach parameter [lrange $argv 2 end] {
    if {![regexp {^\w+=\S+$} $parameter]} { error "parameter not NAME=VALUE: $parameter" }
    lappend parameters -parameter $parameter
}
read_rtl -top kingsnake_hbe {*}$parameters {*}$sources
set handle [open $out/sources.txt w]
puts $handle [join $sources \n]
close $handle

# REGISTERS
# Registers keep their names and polarity, so the equivalence check and the sign-off
# netlist check can pair them with the RTL.
set_reset_inputs rst_n
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# HIERARCHY
# Logic is optimised across the module borders, which only group the cells, so that the flat
# netlist names each cell by its module.
set_keep_hierarchy -all -across

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(HBE_FLOW_SDC)

# SYNTHESIS
file delete -force $out/stages
synthesize -stages $out/stages
write_netlist -flat -paths $out/kingsnake_hbe.v
write_reference -findings $out/reference.findings $out/reference.v
write_register_record $out/registers.tsv

# REPORTS
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_estimate > $out/estimate.rpt
report_checks -path_count 20 > $out/paths.rpt
report_self_check > $out/self_check.rpt
