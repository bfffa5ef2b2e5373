include = ["signoff/kingsnake_hbe_1250mhz.limits.toml", "signoff/kingsnake_hbe_1250mhz.setup.toml"]
design = "design_1250mhz.json"

# The block's one layout, which the flow closes at 800 ps and kingsnake_hbe signs off at 888 ps.
[vars]
layout = "build/flow/results/asap7/kingsnake_hbe/base/6_final"

[files]
synth = "build/synth/kingsnake_hbe.v"
def = "$layout.def"
gds = "$layout.gds"
