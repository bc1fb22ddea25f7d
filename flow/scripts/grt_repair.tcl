# Slew repair after global route

# The flow's timing repair at this stage follows its slew repair and can
# remove buffers again (16 at the top in top-route-2), and the global routes
# underestimate long nets into lane pins (a 220 um net passed here at 224 ps
# and routed at 329 ps). So slew and nets over GRT_MAX_WIRE_LENGTH are
# repaired once more on the global routes, timing is repaired after them,
# since new buffers take delay out of hold-repaired paths, and the changed
# nets are routed.
# Repair on the global routes, then legalize and route the changed nets, as
# the flow's own steps before this do; repair_timing inside an incremental
# route stopped with GRT-0228
log_cmd estimate_parasitics -global_routing
log_cmd repair_design -verbose -max_wire_length $::env(GRT_MAX_WIRE_LENGTH) \
  -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
log_cmd global_route -start_incremental
log_cmd detailed_placement
log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_slew_repair.rpt

# Repair timing again on the new buffers
log_cmd estimate_parasitics -global_routing
repair_timing_helper
log_cmd global_route -start_incremental
log_cmd detailed_placement
log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_slew_timing.rpt
log_cmd estimate_parasitics -global_routing

# Count what is left
set slew_pins [sta::max_slew_violation_count]
set cap_pins [sta::max_capacitance_violation_count]
puts "Slew repair after global route: $slew_pins slew and $cap_pins capacitance violations left"
report_worst_slack -max
report_worst_slack -min
