# CLOCK TREE
# laypnr's clock_tree_synthesis spends skew on data paths unless -max_skew bounds it, and the
# block must hold 80 ps to every sink. 40 ps leaves room for the SRAM buffers and routing.
FLOW_TOOL_VARS += 'CTS_ARGS=-sink_clustering_enable -repair_clock_nets -max_skew 40'

# STAGE DEF
# OpenROAD cannot read laypnr's .odb, so each stage that another tool reads is written as DEF.
# $(call STAGE_DEF,ODB,DEF)
STAGE_DEF = STAGE_DB=$(1) STAGE_DEF=$(2) $(PNR_SCRIPT) flow/write_def.tcl

# ECO REPAIR
# laypnr's repair_timing also pads endpoints that already meet the hold margin. On the released
# kingsnake_hbe_i3 that added 1,125 buffers to a layout with no miss, so the ECO repairs only the
# endpoints that miss, and leaves the other cells and the clock tree where they stand.
ECO_REPAIR_ARGS = -hold_missed_only -skip_cell_moves -skip_placing_again
