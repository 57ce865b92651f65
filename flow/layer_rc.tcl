# Layer parasitics: the platform's, with the power layers and an upper-layer clock wire
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops power-grid analysis.
# These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The platform estimates clock wires at 51 ohm/um, while the tree is routed on
# M5 and above at about 19.
set_wire_rc -clock -layer M5
