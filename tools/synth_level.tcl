# The block's script runs unchanged, so the block's own synthesis and its input checksum stay as they
# are. Only the top that it reads and the name of the netlist that it writes differ.
lassign $argv level_top level_file
if {$level_top eq "" || $level_file eq ""} {
    error "usage: gatesyn tools/synth_level.tcl TOP TOP_FILE OUT_DIR \[FILE_LIST\] \[NAME=VALUE ...\]"
}
set level_file [file normalize $level_file]
set argv [lrange $argv 2 end]

# TOP
rename read_rtl read_block_rtl
proc read_rtl { args } {
    set at [lsearch -exact $args -top]
    if {$at < 0} { error "synth_level: read_rtl without -top" }
    lset args [expr {$at + 1}] $::level_top
    read_block_rtl {*}$args $::level_file
}

source tools/synth.tcl

# NETLIST NAME
file rename -force $out/kingsnake_hbe.v $out/$level_top.v
set handle [open $out/sources.txt a]
puts $handle $level_file
close $handle
