set corner $::env(CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
source [file join [file dirname [info script]] level_macros.tcl]

# CORNER OF THE SDC
# A hand-off SDC serves the one corner that its header names, so SDC_CORNER asks for that line
# before anything is loaded. Another corner's file differs only in its reference pin.
if {[info exists ::env(SDC_CORNER)] && $::env(SDC_CORNER) ne ""} {
    set handle [open $::env(SDC)]
    set header [read $handle 4096]
    close $handle
    if {![regexp -line {^# For the (\w+) corner only\.} $header -> sdc_corner]} {
        error "$::env(SDC) names no corner"
    }
    if {$sdc_corner ne $::env(SDC_CORNER)} {
        error "$::env(SDC) is the SDC of $sdc_corner, not of $::env(SDC_CORNER)"
    }
    puts "check_handoff_sdc: $::env(SDC) is the SDC of $sdc_corner"
}

# NETLIST AND PARASITICS
# SEQUENTIAL_LIBERTY names another folder for the sequential cells, such as the copies that the
# sign-off command times with.
set lib_dir $platform/lib/NLDM
set sequential_dir $lib_dir
if {[info exists ::env(SEQUENTIAL_LIBERTY)] && $::env(SEQUENTIAL_LIBERTY) ne ""} {
    set sequential_dir $::env(SEQUENTIAL_LIBERTY)
}
foreach vt {LVT RVT SLVT} {
    foreach group {SEQ:220123 INVBUF:220122 SIMPLE:211120 AO:211120 OA:211120} {
        lassign [split $group :] name stamp
        set dir [expr {$name eq "SEQ" ? $sequential_dir : $lib_dir}]
        set lib [glob -nocomplain $dir/asap7sc7p5t_${name}_${vt}_${corner}_nldm_${stamp}.lib*]
        if {[llength $lib] != 1} { error "no single Liberty for $name $vt $corner in $dir" }
        puts "check_handoff_sdc: liberty $lib"
        read_liberty $lib
    }
}
read_macro_liberty $lib_dir
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_macro_lef $platform
read_verilog $::env(FINAL_NETLIST)
link_design $::env(HBE_LEVEL)
read_spef $::env(FINAL_SPEF)

# CONSTRAINTS
# The markers bound the messages of read_sdc, which the compare step reads.
set ::clock_tree_built 1
puts "check_handoff_sdc: reading $::env(SDC)"
read_sdc $::env(SDC)
puts "check_handoff_sdc: read $::env(SDC)"
set_propagated_clock [all_clocks]

# PORT SLACKS
# Setup slack goes in the late column and hold slack in the early one, in ps, for a rising
# and a falling edge at the port. A port held by case analysis reads a slack of 0 in the
# timer, so it is written as held.
set held {}
set pins [[sta::top_instance] pin_iterator]
while {[$pins has_next]} {
    set pin [$pins next]
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
        lappend held [get_full_name $pin]
    }
}
$pins finish

proc slack {port property} {
    set value [get_property $port $property]
    if {$value eq "" || [string match -nocase *inf* $value] || abs($value) > 1e20} {
        return none
    }
    return [format %.3f $value]
}

set table [open $::env(PORT_TABLE) w]
puts $table "port\tdirection\tedge\tlate\tearly"
set count 0
foreach direction {input output} {
    set ports [lsort -dictionary [lmap port [get_ports * -filter "direction == $direction"] {get_full_name $port}]]
    foreach name $ports {
        set port [get_ports $name]
        foreach edge {rise fall} {
            if {$name in $held} {
                puts $table "$name\t$direction\t$edge\theld\theld"
            } else {
                puts $table "$name\t$direction\t$edge\t[slack $port slack_max_$edge]\t[slack $port slack_min_$edge]"
            }
        }
        incr count
    }
}
close $table
puts "check_handoff_sdc: $corner, $count ports of [current_design] written to $::env(PORT_TABLE)"

# UNCONSTRAINED ENDPOINTS
# Each endpoint without a required time, with the kind of cell or port it sits on.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set report [sta::redirect_string_end]
set unconstrained 0
set reported 0
foreach line [split $report \n] {
    set name [string trim $line]
    if {$name eq ""} continue
    if {[regexp {^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.$} $name -> reported]} continue
    set ports [get_ports -quiet $name]
    if {[llength $ports]} {
        set kind port
    } else {
        set pins [get_pins -quiet $name]
        if {[llength $pins] != 1} { error "cannot read the unconstrained endpoint '$line'" }
        set kind [get_property [get_cells -of_objects $pins] ref_name]
    }
    puts "check_handoff_sdc: unconstrained\t$kind\t$name"
    incr unconstrained
}
if {$unconstrained != $reported} {
    error "$reported unconstrained endpoints reported, $unconstrained read"
}
puts "check_handoff_sdc: $corner, $unconstrained unconstrained endpoints"
