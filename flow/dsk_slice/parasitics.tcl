source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/um, while the tree is routed on M4 to M6.
# M5's values are nearer, and a tree built on them has less insertion delay.
set_wire_rc -clock -layer M5
