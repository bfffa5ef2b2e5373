include = ["signoff/kingsnake_hbe_i3.limits.toml", "signoff/kingsnake_hbe_i3.setup.toml"]
design = "design_i3.json"

# The layout that sign-off reads, without its extension. make eco-signoff sets it to the ECO's
# result (-D layout=...).
[vars]
layout = "build/kingsnake_hbe_i3/flow/results/asap7/kingsnake_hbe_i3/base/6_final"

[files]
synth = "build/kingsnake_hbe_i3/synth/kingsnake_hbe_i3.v"
def = "$layout.def"
gds = "$layout.gds"

# Power on the bench workload at TT, 15% below the 80.0 mW of its signed-off layout.
[[goal]]
figure = "power_mw"
max = 68.0
