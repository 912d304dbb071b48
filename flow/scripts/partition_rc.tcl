source $::env(PLATFORM_DIR)/setRC.tcl

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, while the tree is routed
# on M4 to M6, mostly on M5 at 19 ohm/um. The tree builder sizes its buffers
# by these figures.
set_wire_rc -clock -layer M5
