# CLOCK TREE
# laypnr's clock_tree_synthesis spends skew on data paths unless -max_skew bounds it, and the
# block must hold 80 ps to every sink. 40 ps leaves room for the SRAM buffers and routing.
FLOW_TOOL_VARS += 'CTS_ARGS=-sink_clustering_enable -repair_clock_nets -max_skew 40'

# STAGE DEF
# OpenROAD cannot read laypnr's .odb, so each stage that another tool reads is written as DEF.
# $(call STAGE_DEF,ODB,DEF)
STAGE_DEF = STAGE_DB=$(1) STAGE_DEF=$(2) $(PNR_SCRIPT) flow/write_def.tcl
