source $::env(PLATFORM_DIR)/setRC.tcl

# The tree is routed on M5 and M6, so clock wires are estimated on M5 and not
# at the platform's figure, which is more than twice the resistance.
set_wire_rc -clock -layer M5
