# The kit ships no simulation model of the 64x256, so the project's own stands in.
[[macro]]
name = "fakeram7_64x256"
model = "model/fakeram7_64x256.sv"

[[macro]]
name = "fakeram7_256x32"

[[mode]]
name = "func"
sdc = ["constraints/kingsnake_hbe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kingsnake_hbe_shift.sdc"]

# Every port is driven by a BUFx4 and loads 4 fF, a neighbour's input buffer and the short
# wire across the abutment, as the SDCs set them.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# The scan ports abut their neighbour as the lanes do and take the lanes' budget in both modes.
# Shift mode keeps the functional budgets.
[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.356]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.356]

[[timing.port]]
name = "lane_in_*"
modes = ["shift"]
input_ns = [0.0, 0.356]

[[timing.port]]
name = "lane_out_*"
modes = ["shift"]
output_ns = [0.0, 0.356]

[[timing.port]]
name = "res_*"
modes = ["shift"]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 0.445]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and the chains stitched after global placement; the RTL declares the ports, scan_out tied low"

[[allow]]
what = "constant_output"
names = ["lane_out_data[96]", "lane_out_data[97]", "lane_out_data[98]", "lane_out_data[99]", "lane_out_data[100]", "lane_out_data[101]", "lane_out_data[102]", "lane_out_data[103]", "lane_out_data[104]", "lane_out_data[105]", "lane_out_data[106]", "lane_out_data[107]", "lane_out_data[108]", "lane_out_data[109]", "lane_out_data[110]", "lane_out_data[111]", "lane_out_data[112]", "lane_out_data[113]", "lane_out_data[114]", "lane_out_data[115]", "lane_out_data[116]", "lane_out_data[117]", "lane_out_data[118]", "lane_out_data[119]", "lane_out_data[120]", "lane_out_data[121]", "lane_out_data[122]", "lane_out_data[123]", "lane_out_data[124]", "lane_out_data[125]", "lane_out_data[126]", "lane_out_data[127]", "lane_out_valid[3]"]
reason = "east lane 3 is driven low so that the abutted neighbour sees its lane 3 idle"

# A lane input budget below the 356 ps that the neighbour's own side needs.
[[fault]]
patch = "tests/faults/lane_input_budget.patch"
fails = "sdc"

# Static IR drop is fed from the bumps, as for the block. Their points on the M9 straps depend
# on this level's die and grid, so they are written by make LEVEL=kingsnake_hbe_w512 bump-sources
# from its final layout, and must be written again when the M9 straps move.
