# LEVEL MACROS
# The Makefile exports the macros that the level's design file names in HBE_MACROS. A script
# that read a fixed set would link another level's macros as black boxes without a word.
proc level_macros {} {
    if {![info exists ::env(HBE_MACROS)] || [llength $::env(HBE_MACROS)] == 0} {
        error "HBE_MACROS names no macro; make exports the level's macros from its design file"
    }
    return $::env(HBE_MACROS)
}

proc read_macro_liberty {lib_dir} {
    foreach macro [level_macros] {
        read_liberty $lib_dir/$macro.lib
    }
}

proc read_macro_lef {platform} {
    foreach macro [level_macros] {
        read_lef $platform/lef/$macro.lef
    }
}
