source $::env(PLATFORM_DIR)/setRC.tcl

# POWER LAYERS
# The platform leaves M8 and M9 without resistance, which stops the drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# CLOCK WIRES
# The tree is built on M5 and above, so estimate it on M5 rather than the platform's average clock wire.
set_wire_rc -clock -layer M5
