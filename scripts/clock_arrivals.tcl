set corner $::env(CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
source [file join [file dirname [info script]] level_macros.tcl]

# LAYOUT
set lib_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach group {SEQ:220123 INVBUF:220122 SIMPLE:211120 AO:211120 OA:211120} {
        lassign [split $group :] name stamp
        read_liberty [glob $lib_dir/asap7sc7p5t_${name}_${vt}_${corner}_nldm_${stamp}.lib*]
    }
}
read_macro_liberty $lib_dir
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_macro_lef $platform
read_def $::env(FINAL_DEF)
read_spef $::env(FINAL_SPEF)

# The sign-off SDC is read with the scan enable case on the scan flops, as the hand-off SDC
# holds it, so that the registers behind clock gates count in shift mode too.
source [file join [file dirname [info script]] scan_case.tcl]
set source_file [open $::env(SIGNOFF_SDC)]
set lines [scan_case_lines [split [read $source_file] \n]]
close $source_file
set session_sdc $::env(ARRIVAL_TABLE).sdc
set handle [open $session_sdc w]
puts $handle [join $lines \n]
close $handle

set ::clock_tree_built 1
read_sdc $session_sdc

# ARRIVALS
# The clock arrival at every register clock pin, midway between early and late, as the sign-off
# SDC's port budgets measure it, and the mean over them. They are written to 1e-6 ps, because
# the registers nearest the mean lie less than 1e-4 ps apart and the pick must be sign-off's.
lassign [::clock_arrival::measure clk] clock pins means
if {![dict size $means]} {
    error "no clock arrival at the registers: is the clock tree built?"
}
set table [open $::env(ARRIVAL_TABLE) w]
puts $table "# mean\t[format %.6f [expr {[lindex [dict values $means] 0] * 1e12}]]"
dict for {pin corners} $pins {
    puts $table "[get_full_name $pin]\t[format %.6f [expr {[lindex [dict values $corners] 0] * 1e12}]]"
}
close $table
puts "clock_arrivals: $corner, [dict size $pins] register clock pins written to $::env(ARRIVAL_TABLE)"
