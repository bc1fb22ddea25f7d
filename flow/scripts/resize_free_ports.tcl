# Buffer trees on static test ports

# The resizer leaves nets under case analysis alone, so test_mode would reach
# its clock muxes, reset bypasses and gates through one driver (2.2 ns of slew
# after placement). The case values on these ports are lifted for this step,
# so that repair_design buffers their nets by slew, capacitance and fanout.
# The next step reads the constraints again, case values included.
foreach port $::env(CASE_FREE_PORTS) {
  log_cmd unset_case_analysis [get_ports $port]
}
