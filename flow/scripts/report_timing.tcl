# Timing of a placed database at one corner

# Read the libraries of the corner and the database
set corner [expr {[info exists ::env(REPORT_CORNER)] ? $::env(REPORT_CORNER) : "SS"}]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs [glob $lib_dir/asap7sc7p5t_*_{L,R,SL}VT_${corner}_nldm_*.lib*]
if {[info exists ::env(REPORT_EXTRA_LIBS)]} {
  lappend libs {*}$::env(REPORT_EXTRA_LIBS)
}
foreach lib [lsort $libs] {
  read_liberty $lib
}
read_db $::env(REPORT_ODB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Read the constraints of the mode, with the tree if it is built
set ::clock_tree_built [expr {[info exists ::env(REPORT_CLOCK_TREE_BUILT)] ? $::env(REPORT_CLOCK_TREE_BUILT) : 0}]
puts "Timing of $::env(REPORT_ODB) at $corner in mode $::env(SIGNOFF_MODE)"
read_sdc $::env(REPORT_SDC)
estimate_parasitics -placement

# Summary
report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
if {$::clock_tree_built} {
  report_clock_skew -digits 1
  report_clock_latency -digits 1
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Worst paths, one for each endpoint group
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout input_pins} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
