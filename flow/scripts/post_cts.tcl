# Timing repair after the clock tree

# Port budgets count from the built tree's mean arrival, so the constraints are
# read again before repair. ORFS has dropped SDC_FILE by this stage.
set ::clock_tree_built 1

# Bring input port registers clocked ahead of the mean up to it
if {[info exists ::env(PORT_ALIGN_CORNER)]} {
  source $::env(FLOW_SCRIPTS)/align_port_registers.tcl
}

log_cmd read_sdc $::env(PROJECT_SDC)
log_cmd estimate_parasitics -placement

# Repair setup and hold
repair_timing_helper

# Hold at the input port registers, where the resizer found no room
if {[info exists ::env(PORT_HOLD_CELLS)]} {
  source $::env(FLOW_SCRIPTS)/port_hold.tcl
}

# Legalize the repair buffers
log_cmd detailed_placement
check_placement -verbose
