set corner $::env(CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7

# LAYOUT
set lib_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach group {SEQ:220123 INVBUF:220122 SIMPLE:211120 AO:211120 OA:211120} {
        lassign [split $group :] name stamp
        read_liberty [glob $lib_dir/asap7sc7p5t_${name}_${vt}_${corner}_nldm_${stamp}.lib*]
    }
}
read_liberty $lib_dir/fakeram7_256x256.lib
read_liberty $lib_dir/fakeram7_256x32.lib
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x256.lef
read_lef $platform/lef/fakeram7_256x32.lef
read_def $::env(FINAL_DEF)
read_spef $::env(FINAL_SPEF)

# Sign-off reads its SDC in a session of one corner, and at_mean_arrival then picks a pin of
# that corner, so each corner gets a hand-off SDC of its own.
set ::clock_tree_built 1
read_sdc $::env(SIGNOFF_SDC)

# SIGN-OFF SDC
set source_file [open $::env(SIGNOFF_SDC)]
set lines [split [string trimright [read $source_file] \n] \n]
close $source_file

# Variables of the sign-off SDC, by name: the text that replaces $name or {*}$name.
set words {}
set clocks {}
set notes {}
foreach line $lines {
    if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> name clock]} {
        lassign [at_mean_arrival $clock] -> clock_name option pin
        if {$option ne "-reference_pin"} {
            error "at_mean_arrival $clock gave no reference pin: is the clock tree built?"
        }
        set pin_name [get_full_name $pin]
        set found [get_pins $pin_name]
        if {[llength $found] != 1 || [get_full_name [lindex $found 0]] ne $pin_name} {
            error "get_pins does not find $pin_name alone"
        }
        dict set words $name "-clock $clock_name -reference_pin \[get_pins {$pin_name}\]"
        dict set clocks $name $clock_name
        lappend notes $clock_name $pin_name [format %.1f [mean_clock_arrival $clock]]
    } elseif {[regexp {^\s*set\s+(\w+)\s+(\[get_ports\s+.*\])\s*$} $line -> name value]} {
        dict set words $name $value
    }
}
if {![llength $notes]} {
    error "$::env(SIGNOFF_SDC) calls no at_mean_arrival"
}

# HAND-OFF SDC
set out [open $::env(HANDOFF_SDC) w]
puts $out "# Generated for $corner by scripts/write_handoff_sdc.tcl from $::env(SIGNOFF_SDC), not to be edited."
puts $out "# Taken from $::env(FINAL_DEF) (md5 [lindex [exec md5sum $::env(FINAL_DEF)] 0])"
puts $out "# and $::env(FINAL_SPEF), $::env(HANDOFF_RUN)."
foreach {clock pin mean} $notes {
    puts $out "# At $corner the mean arrival of $clock at the registers is $mean ps. The port delays count from"
    puts $out "# $pin, the register clock pin nearest it."
}
puts $out ""
foreach line $lines {
    if {[regexp {^\s*source\s} $line]} continue
    if {[regexp {^\s*set\s+(\w+)\s} $line -> name]} {
        if {![dict exists $words $name]} {
            error "$::env(SIGNOFF_SDC): cannot write out '$line'"
        }
        if {[dict exists $clocks $name]} {
            puts $out "# The port delays count from a clock pin of the built tree, so the clock is propagated."
            puts $out "set_propagated_clock \[get_clocks [dict get $clocks $name]\]"
        }
        continue
    }
    if {[string index $line end] eq "\\"} {
        error "$::env(SIGNOFF_SDC): continued lines are not read: '$line'"
    }
    if {![string match "#*" [string trimleft $line]]} {
        set plain $line
        dict for {name value} $words {
            regsub -all "(\\{\\*\\})?\\\$$name\\M" $plain "" plain
            regsub -all "(\\{\\*\\})?\\\$$name\\M" $line [string map {\\ \\\\ & \\&} $value] line
        }
        if {[regexp {\$|\{\*\}|\[\s*(source|set|expr|at_mean_arrival|mean_clock_arrival)\M} $plain]} {
            error "$::env(SIGNOFF_SDC): '$line' is not plain SDC"
        }
    }
    puts $out $line
}
close $out
puts "write_handoff_sdc: $corner, $::env(HANDOFF_SDC) written, [lindex $notes 0] from [lindex $notes 1] (mean [lindex $notes 2] ps)"
