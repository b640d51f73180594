source $::env(PLATFORM_DIR)/setRC.tcl

# clock wires
# The tree is routed on M5 and above, far below the platform's average clock resistance.
set_wire_rc -clock -layer M5

# supply layers
# The platform gives M8 and M9 no resistance, which stops the drop analysis. These are the extraction
# rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
