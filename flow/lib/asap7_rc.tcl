source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/um, and the tree is routed on
# M4 and M5 (19 ohm/um on M5), so clock wires are estimated as M5.
set_wire_rc -clock -layer M5
