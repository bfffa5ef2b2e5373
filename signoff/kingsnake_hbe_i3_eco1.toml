include = ["signoff/kingsnake_hbe_i3.limits.toml", "signoff/kingsnake_hbe_i3.setup.toml"]
design = "design_i3_eco1.json"

# The ECO layout, without its extension, and the netlist synthesized from the patched RTL.
[vars]
layout = "build/kingsnake_hbe_i3/eco1/results/6_final"

[files]
synth = "build/kingsnake_hbe_i3/eco1/synth/kingsnake_hbe_i3.v"
def = "$layout.def"
gds = "$layout.gds"

# Power on the bench workload at TT, 15% below the 80.0 mW of its signed-off layout.
[[goal]]
figure = "power_mw"
max = 68.0

# ECO1 holds every SRAM chip enable and clock gate enable low while rst_n is low. It is made on
# the released routed layout, which make rebuilds, and adds cells without moving or removing any.
[frozen]
start = "build/kingsnake_hbe_i3/flow/results/asap7/kingsnake_hbe_i3/base/6_final.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "a functional ECO on the routed layout of release 1.2"

# The ECO's own targets. The plan adds 51 cells and routes 82 touched nets (doc/plan.rst,
# Functional ECO). No other net may be rerouted.
[[goal]]
figure = "cells_added"
max = 102

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 82
