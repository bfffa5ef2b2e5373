include = ["signoff/kingsnake_hbe_w512.limits.toml", "signoff/kingsnake_hbe_w512.setup.toml"]
design = "design_w512.json"

# The layout that sign-off reads, without its extension.
[vars]
layout = "build/kingsnake_hbe_w512/flow/results/asap7/kingsnake_hbe_w512/base/6_final"

[files]
synth = "build/kingsnake_hbe_w512/synth/kingsnake_hbe_w512.v"
def = "$layout.def"
gds = "$layout.gds"
