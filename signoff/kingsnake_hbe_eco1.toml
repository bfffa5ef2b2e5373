include = ["signoff/kingsnake_hbe.limits.toml", "signoff/kingsnake_hbe.setup.toml"]
design = "design_eco1.json"

# The ECO layout, without its extension, and the netlist synthesized from the patched RTL.
[vars]
layout = "build/eco1/results/6_final"

[files]
synth = "build/eco1/synth/kingsnake_hbe.v"
def = "$layout.def"
gds = "$layout.gds"

# Power on the bench workload at TT, 15% below the 64.2 mW of release 1.0.1.
[[goal]]
figure = "power_mw"
max = 54.5

# ECO1 holds every SRAM chip enable and clock gate enable low while rst_n is low. It is made on
# the released routed layout, which make rebuilds, and adds cells without moving or removing any.
[frozen]
start = "build/flow/results/asap7/kingsnake_hbe/base/6_final.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "a functional ECO on the routed layout of release 1.2"

# The ECO's own targets. The plan adds 37 cells and routes 62 touched nets (doc/plan.rst,
# Functional ECO). No other net may be rerouted.
[[goal]]
figure = "cells_added"
max = 74

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 62
