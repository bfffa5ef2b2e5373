set corner $::env(CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7

# NETLIST AND PARASITICS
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
read_verilog $::env(FINAL_NETLIST)
link_design kingsnake_hbe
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
# and a falling edge at the port.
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
            puts $table "$name\t$direction\t$edge\t[slack $port slack_max_$edge]\t[slack $port slack_min_$edge]"
        }
        incr count
    }
}
close $table
puts "check_handoff_sdc: $corner, $count ports of [current_design] written to $::env(PORT_TABLE)"
