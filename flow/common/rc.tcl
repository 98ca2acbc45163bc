# WIRE ESTIMATES
source $::env(PLATFORM_DIR)/setRC.tcl

# The kit's clock figure (51 ohm/um) is that of the lowest layers. The tree
# routes on M4 and above, so clock wires are estimated as M5 (19 ohm/um).
set_wire_rc -clock -layer M5
