# ECO1 SETTINGS
# The far clock gates leave about 170 to 190 ps from rst_n's input buffer to their enable at SS,
# so the AND gates and the branch are SLVT. The gate branch is a trunk of strong buffers 90 um
# apart, and the repair buffers the other branch every 140 um with strong buffers alone. Setup is
# repaired again on routed estimates with a 20 ps margin for extraction. The hold margin is the
# flow's port allowance.
ECO_SETTINGS = ECO_GATE_CELL=AND2x2_ASAP7_75t_SL ECO_ROOT_CELL=BUFx12f_ASAP7_75t_SL \
	ECO_TRUNK_CELL=BUFx12f_ASAP7_75t_SL ECO_TRUNK_PITCH=90 \
	ECO_BRANCH_BUFFERS='*/BUFx6f_ASAP7_75t_SL */BUFx8_ASAP7_75t_SL */BUFx12f_ASAP7_75t_SL' \
	ECO_REPAIR_DESIGN_ARGS='-max_wire_length 140' ECO_REPAIR_TIMING_ARGS='-max_passes 50' \
	ECO_SETUP_MARGIN=20 ECO_HOLD_MARGIN=5
