# LAYERS
# Signals stay on M2 to M7 and the clock on M5 to M7. M8 and M9 carry the supply alone.
set_routing_layers -signal M2-M7 -clock M5-M7

# CAPACITY
# M2 and M3 lose most to cell pins and rails. The SRAM pins are reached on M4.
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.20
