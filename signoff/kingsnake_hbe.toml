include = ["signoff/kingsnake_hbe.limits.toml", "signoff/kingsnake_hbe.setup.toml"]
design = "design.json"

# The layout that sign-off reads, without its extension. make eco-signoff sets it to the ECO's
# result (-D layout=...).
[vars]
layout = "build/flow/results/asap7/kingsnake_hbe/base/6_final"

[files]
synth = "build/synth/kingsnake_hbe.v"
def = "$layout.def"
gds = "$layout.gds"

# Power on the bench workload at TT, 15% below the 64.2 mW of release 1.0.1.
[[goal]]
figure = "power_mw"
max = 54.5
