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
[power]
sources.VDD = [
    ["M9", 15.560, 6.500], ["M9", 15.560, 12.500], ["M9", 15.560, 18.500], ["M9", 15.560, 56.500], ["M9", 15.560, 62.500],
    ["M9", 15.560, 68.500], ["M9", 15.560, 106.500], ["M9", 15.560, 112.500], ["M9", 15.560, 118.500], ["M9", 15.560, 156.500],
    ["M9", 15.560, 162.500], ["M9", 15.560, 168.500], ["M9", 15.560, 206.500], ["M9", 15.560, 212.500], ["M9", 37.160, 31.500],
    ["M9", 37.160, 37.500], ["M9", 37.160, 43.500], ["M9", 37.160, 81.500], ["M9", 37.160, 87.500], ["M9", 37.160, 93.500],
    ["M9", 37.160, 131.500], ["M9", 37.160, 137.500], ["M9", 37.160, 143.500], ["M9", 37.160, 181.500], ["M9", 37.160, 187.500],
    ["M9", 37.160, 193.500], ["M9", 69.560, 6.500], ["M9", 69.560, 12.500], ["M9", 69.560, 18.500], ["M9", 58.760, 6.500],
    ["M9", 58.760, 12.500], ["M9", 58.760, 18.500], ["M9", 69.560, 56.500], ["M9", 69.560, 62.500], ["M9", 69.560, 68.500],
    ["M9", 58.760, 56.500], ["M9", 58.760, 62.500], ["M9", 58.760, 68.500], ["M9", 69.560, 106.500], ["M9", 69.560, 112.500],
    ["M9", 69.560, 118.500], ["M9", 58.760, 106.500], ["M9", 58.760, 112.500], ["M9", 58.760, 118.500], ["M9", 69.560, 156.500],
    ["M9", 69.560, 162.500], ["M9", 69.560, 168.500], ["M9", 58.760, 156.500], ["M9", 58.760, 162.500], ["M9", 58.760, 168.500],
    ["M9", 69.560, 206.500], ["M9", 69.560, 212.500], ["M9", 58.760, 206.500], ["M9", 58.760, 212.500], ["M9", 91.160, 31.500],
    ["M9", 91.160, 37.500], ["M9", 91.160, 43.500], ["M9", 80.360, 31.500], ["M9", 80.360, 37.500], ["M9", 80.360, 43.500],
    ["M9", 91.160, 81.500], ["M9", 91.160, 87.500], ["M9", 91.160, 93.500], ["M9", 80.360, 81.500], ["M9", 80.360, 87.500],
    ["M9", 80.360, 93.500], ["M9", 91.160, 131.500], ["M9", 91.160, 137.500], ["M9", 91.160, 143.500], ["M9", 80.360, 131.500],
    ["M9", 80.360, 137.500], ["M9", 80.360, 143.500], ["M9", 91.160, 181.500], ["M9", 91.160, 187.500], ["M9", 91.160, 193.500],
    ["M9", 80.360, 181.500], ["M9", 80.360, 187.500], ["M9", 80.360, 193.500], ["M9", 112.760, 6.500], ["M9", 112.760, 12.500],
    ["M9", 112.760, 18.500], ["M9", 112.760, 56.500], ["M9", 112.760, 62.500], ["M9", 112.760, 68.500], ["M9", 112.760, 106.500],
    ["M9", 112.760, 112.500], ["M9", 112.760, 118.500], ["M9", 112.760, 156.500], ["M9", 112.760, 162.500], ["M9", 112.760, 168.500],
    ["M9", 112.760, 206.500], ["M9", 112.760, 212.500], ["M9", 145.160, 31.500], ["M9", 145.160, 37.500], ["M9", 145.160, 43.500],
    ["M9", 134.360, 31.500], ["M9", 134.360, 37.500], ["M9", 134.360, 43.500], ["M9", 145.160, 81.500], ["M9", 145.160, 87.500],
    ["M9", 145.160, 93.500], ["M9", 134.360, 81.500], ["M9", 134.360, 87.500], ["M9", 134.360, 93.500], ["M9", 145.160, 131.500],
    ["M9", 145.160, 137.500], ["M9", 145.160, 143.500], ["M9", 134.360, 131.500], ["M9", 134.360, 137.500], ["M9", 134.360, 143.500],
    ["M9", 145.160, 181.500], ["M9", 145.160, 187.500], ["M9", 145.160, 193.500], ["M9", 134.360, 181.500], ["M9", 134.360, 187.500],
    ["M9", 134.360, 193.500],
]
sources.VSS = [
    ["M9", 12.960, 31.500], ["M9", 12.960, 37.500], ["M9", 12.960, 43.500], ["M9", 12.960, 81.500], ["M9", 12.960, 87.500],
    ["M9", 12.960, 93.500], ["M9", 12.960, 131.500], ["M9", 12.960, 137.500], ["M9", 12.960, 143.500], ["M9", 12.960, 181.500],
    ["M9", 12.960, 187.500], ["M9", 12.960, 193.500], ["M9", 45.360, 6.500], ["M9", 45.360, 12.500], ["M9", 45.360, 18.500],
    ["M9", 34.560, 6.500], ["M9", 34.560, 12.500], ["M9", 34.560, 18.500], ["M9", 45.360, 56.500], ["M9", 45.360, 62.500],
    ["M9", 45.360, 68.500], ["M9", 34.560, 56.500], ["M9", 34.560, 62.500], ["M9", 34.560, 68.500], ["M9", 45.360, 106.500],
    ["M9", 45.360, 112.500], ["M9", 45.360, 118.500], ["M9", 34.560, 106.500], ["M9", 34.560, 112.500], ["M9", 34.560, 118.500],
    ["M9", 45.360, 156.500], ["M9", 45.360, 162.500], ["M9", 45.360, 168.500], ["M9", 34.560, 156.500], ["M9", 34.560, 162.500],
    ["M9", 34.560, 168.500], ["M9", 45.360, 206.500], ["M9", 45.360, 212.500], ["M9", 34.560, 206.500], ["M9", 34.560, 212.500],
    ["M9", 66.960, 31.500], ["M9", 66.960, 37.500], ["M9", 66.960, 43.500], ["M9", 56.160, 31.500], ["M9", 56.160, 37.500],
    ["M9", 56.160, 43.500], ["M9", 66.960, 81.500], ["M9", 66.960, 87.500], ["M9", 66.960, 93.500], ["M9", 56.160, 81.500],
    ["M9", 56.160, 87.500], ["M9", 56.160, 93.500], ["M9", 66.960, 131.500], ["M9", 66.960, 137.500], ["M9", 66.960, 143.500],
    ["M9", 56.160, 131.500], ["M9", 56.160, 137.500], ["M9", 56.160, 143.500], ["M9", 66.960, 181.500], ["M9", 66.960, 187.500],
    ["M9", 66.960, 193.500], ["M9", 56.160, 181.500], ["M9", 56.160, 187.500], ["M9", 56.160, 193.500], ["M9", 88.560, 6.500],
    ["M9", 88.560, 12.500], ["M9", 88.560, 18.500], ["M9", 88.560, 56.500], ["M9", 88.560, 62.500], ["M9", 88.560, 68.500],
    ["M9", 88.560, 106.500], ["M9", 88.560, 112.500], ["M9", 88.560, 118.500], ["M9", 88.560, 156.500], ["M9", 88.560, 162.500],
    ["M9", 88.560, 168.500], ["M9", 88.560, 206.500], ["M9", 88.560, 212.500], ["M9", 110.160, 31.500], ["M9", 110.160, 37.500],
    ["M9", 110.160, 43.500], ["M9", 110.160, 81.500], ["M9", 110.160, 87.500], ["M9", 110.160, 93.500], ["M9", 110.160, 131.500],
    ["M9", 110.160, 137.500], ["M9", 110.160, 143.500], ["M9", 110.160, 181.500], ["M9", 110.160, 187.500], ["M9", 110.160, 193.500],
    ["M9", 142.560, 6.500], ["M9", 142.560, 12.500], ["M9", 142.560, 18.500], ["M9", 131.760, 6.500], ["M9", 131.760, 12.500],
    ["M9", 131.760, 18.500], ["M9", 142.560, 56.500], ["M9", 142.560, 62.500], ["M9", 142.560, 68.500], ["M9", 131.760, 56.500],
    ["M9", 131.760, 62.500], ["M9", 131.760, 68.500], ["M9", 142.560, 106.500], ["M9", 142.560, 112.500], ["M9", 142.560, 118.500],
    ["M9", 131.760, 106.500], ["M9", 131.760, 112.500], ["M9", 131.760, 118.500], ["M9", 142.560, 156.500], ["M9", 142.560, 162.500],
    ["M9", 142.560, 168.500], ["M9", 131.760, 156.500], ["M9", 131.760, 162.500], ["M9", 131.760, 168.500], ["M9", 142.560, 206.500],
    ["M9", 142.560, 212.500], ["M9", 131.760, 206.500], ["M9", 131.760, 212.500],
]
