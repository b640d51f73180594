source $::env(PLATFORM_DIR)/setRC.tcl

# clock wires
# The tree is routed on M5 and above, far below the platform's average clock resistance.
set_wire_rc -clock -layer M5
