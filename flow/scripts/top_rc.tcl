source $::env(PLATFORM_DIR)/setRC.tcl

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um. The top's tree is routed
# on M5 and above, at 19 ohm/um or less, and a tree sized for the stock figure
# comes out with more insertion delay than it has once routed.
set_wire_rc -clock -layer M5
