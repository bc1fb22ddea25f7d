# Timing repair after the clock tree

# Port budgets count from the built tree's mean arrival, so the constraints are
# read again before repair. ORFS has dropped SDC_FILE by this stage.
set ::clock_tree_built 1
log_cmd read_sdc $::env(PROJECT_SDC)
log_cmd estimate_parasitics -placement

# Repair setup and hold
repair_timing_helper

# Legalize the repair buffers
log_cmd detailed_placement
check_placement -verbose
