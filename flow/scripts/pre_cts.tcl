# Clock wire model ahead of the tree

# The platform models clock wires at 51 ohm/um; the tree is routed on M5 and
# above, whose resistance is about 19 ohm/um, so the tree is sized on M5.
log_cmd set_wire_rc -clock -layer M5

# The half clock's tree, built by script (lane_clock_tree.tcl)
if {[info exists ::env(LANE_TREE_CLOCK)]} {
  source $::env(FLOW_SCRIPTS)/lane_clock_tree.tcl
}
