source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/um. Trunks run on M5 and above at
# about 19 ohm/um, so clock nets are estimated on the lowest trunk layer.
set_wire_rc -clock -layer $::env(CLOCK_TRUNK_LAYER)

# The platform gives M8 and M9 no resistance, which stops the drop analysis. These are
# the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-01
