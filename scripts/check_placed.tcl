set failures {}
proc fail {text} {
    global failures
    if {$text in $failures} return
    lappend failures $text
    puts "FAIL: $text"
}

# DESIGN
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]] {
        read_liberty $lib
    }
}
set macro_names {fakeram7_256x256 fakeram7_256x32}
if {[info exists ::env(HBE_MACROS)] && $::env(HBE_MACROS) ne ""} {
    set macro_names $::env(HBE_MACROS)
}
foreach macro $macro_names {
    read_liberty $lib_dir/$macro.lib
}
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]

# CONSTRAINTS
# Each query that the SDC makes itself must find something. Queries made inside the
# procedures of /opt/signoff/sdc.tcl run deeper and may come back empty.
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
    rename $query unchecked_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [unchecked_QUERY {*}$args]
        if {[info level] == 1 && [llength $found] == 0} {
            fail "the constraint QUERY $args matches nothing"
        }
        return $found
    }]
}
source $::env(FLOW_SDC)
foreach query $queries {
    rename $query {}
    rename unchecked_$query $query
}

foreach check {-no_clock -unconstrained_endpoints -no_input_delay -no_output_delay -multiple_clock -loops -generated_clocks} {
    if {![check_setup -verbose $check]} {
        fail "check_setup $check found the paths listed above"
    }
}

# MACROS
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        fail "macro $name is not placed"
        continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set one [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set other [[lindex $macros $j] getBBox]
        if {[$one xMin] < [$other xMax] && [$other xMin] < [$one xMax] && [$one yMin] < [$other yMax] && [$other yMin] < [$one yMax]} {
            fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        }
    }
}
if {[llength $macros] == 0} {
    fail "the design holds no macro"
}

# SUPPLIES
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr unconnected
            if {$unconnected <= 10} {
                puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
}
if {$unconnected > 0} {
    fail "$unconnected supply pins are not on a supply net of their kind"
}
foreach net {VDD VSS} {
    if {[$block findNet $net] eq "NULL"} {
        fail "no supply net $net"
    } elseif {[catch {check_power_grid -net $net -floorplanning} message]} {
        fail "power grid of $net: $message"
    }
}

# VIEWS FOR THE LATER CHECKS
file mkdir $::env(OUT_DIR)
write_def $::env(OUT_DIR)/[$block getName].def
write_verilog $::env(OUT_DIR)/[$block getName].v

if {[llength $failures] > 0} {
    puts "check_placed: [llength $failures] failures"
    exit 1
}
puts "check_placed: PASS"
