# Lane timing view of one corner

# Each corner is written in a session of its own: with several loaded, every
# view gets the slow corner's clock-to-output, which hides hold at the top. The
# constraints are read without the port driving cell (WRITE_VIEWS), which
# write_timing_model would otherwise count into every arc. scan_en is left
# free (FLOW_SCAN_FREE), so that one view serves the top in both modes.
set corner $::env(VIEW_CORNER)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs [lsearch -all -inline -not [glob $lib_dir/asap7sc7p5t_*_{L,R,SL}VT_${corner}_nldm_*.lib*] *FAKE*]

# Read the corner's libraries and the database
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach lib [lsort $libs] {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Read the constraints, with the tree if it is built
set ::clock_tree_built $::env(VIEW_CLOCK_TREE_BUILT)
read_sdc $::env(VIEW_SDC)
if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
  read_spef $::env(VIEW_SPEF)
  report_parasitic_annotation
} else {
  estimate_parasitics -placement
}

# Record the mean flop latency of each clock below the lane's pins, which the
# top's tree balances its own registers to
if {[info exists ::env(VIEW_LATENCY)]} {
  set file [open $::env(VIEW_LATENCY) w]
  foreach clock {clk_core clk_half} {
    set latency [mean_clock_arrival $clock]
    if {$latency <= 0.0} {
      error "write_views: no clock tree latency for $clock"
    }
    puts $file [format "%s %.1f" $clock $latency]
    puts [format "Lane latency: %s %.1f ps at %s" $clock $latency $corner]
  }
  close $file
}

# Write the view; the model includes the clock source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name fpi_lane_$corner $::env(VIEW_LIB)
puts "Lane view: $::env(VIEW_LIB) at $corner"

# Write the abstract once
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
  puts "Lane abstract: $::env(VIEW_LEF)"
}
