source [file join [file dirname [info script]] level_macros.tcl]
set corner $::env(CORNER)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach group {SEQ:220123 INVBUF:220122 SIMPLE:211120 AO:211120 OA:211120} {
        lassign [split $group :] name stamp
        read_liberty [glob $lib_dir/asap7sc7p5t_${name}_${vt}_${corner}_nldm_${stamp}.lib*]
    }
}
# The SRAMs have a typical view only, which the derates in the SDC allow for.
read_macro_liberty $lib_dir

read_db $::env(FINAL_ODB)
read_spef $::env(FINAL_SPEF)

# The port budgets count from the built tree.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# The model adds the clock's source latency itself.
set_clock_latency -source 0 [all_clocks]

set level $::env(HBE_LEVEL)
set view [string tolower ${level}_$corner]
file mkdir $::env(OUT_DIR)
write_timing_model -library_name $view $::env(OUT_DIR)/$view.lib
if {$corner eq "TT"} {
    write_abstract_lef -bloat_occupied_layers $::env(OUT_DIR)/$level.lef
}
