# Slew repair after global route

# The flow's timing repair at this stage follows its slew repair and can
# remove buffers again (16 at the top in top-route-2), so slew and long nets
# are repaired once more on the global routes, and the changed nets routed.
log_cmd global_route -start_incremental
log_cmd estimate_parasitics -global_routing
log_cmd repair_design -verbose -max_wire_length $::env(MAX_WIRE_LENGTH) \
  -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
log_cmd detailed_placement
log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_slew_repair.rpt
log_cmd estimate_parasitics -global_routing

# Count what is left
set slew_pins [sta::max_slew_violation_count]
set cap_pins [sta::max_capacitance_violation_count]
puts "Slew repair after global route: $slew_pins slew and $cap_pins capacitance violations left"
