# Worst setup paths of the top's read side and lane pins on a routed database

# Read in openroad: READ_LIBS the libraries of one corner, READ_ODB the
# database, READ_SPEF its parasitics, READ_SDC the constraints (which take
# SIGNOFF_MODE and CORE_PERIOD_PS from the environment). It prints the worst
# setup slack from the buffer's SRAMs and from its read select registers to
# the gearbox's slice registers, and through the lanes' dac_out and br_out
# pins, with the tree built. Written because scripts/timing_classes.tcl did
# not end on the top's routed database (doc/plan.rst, speed grade 1228).

proc stop {message} {
  puts "top_read_paths: FAIL $message"
  exit 1
}
foreach name {READ_LIBS READ_ODB READ_SPEF READ_SDC SIGNOFF_MODE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
foreach lib $::env(READ_LIBS) {
  if {![file readable $lib]} {
    stop "no library $lib"
  }
  read_liberty $lib
}
foreach name {READ_ODB READ_SPEF READ_SDC} {
  if {![file readable $::env($name)]} {
    stop "$name names no readable file: $::env($name)"
  }
}
read_db $::env(READ_ODB)
set ::clock_tree_built 1
read_sdc $::env(READ_SDC)
read_spef $::env(READ_SPEF)
puts "top_read_paths: mode $::env(SIGNOFF_MODE), clk_core [get_property [get_clocks clk_core] period] ps"
# Time the whole design first: a filtered search from a fresh session did not
# end on this database, and returns at once after a full update
report_worst_slack -max -digits 1

proc objects {kind pattern} {
  set found [get_$kind -quiet $pattern]
  if {[llength $found] == 0} {
    stop "no $kind match $pattern"
  }
  return $found
}
set slices [objects pins u_gearbox.slice_q*/D]
set queries [list \
  [list "SRAM read data to slice registers" -from [objects cells u_latency_buffer.u_sram_*] -to $slices] \
  [list "read select to slice registers" -from [objects cells u_latency_buffer.u_read.read_select*] -to $slices] \
  [list "through the lanes' dac_out pins" -through [objects pins u_lane_*/dac_out*]] \
  [list "through the lanes' br_out pins" -through [objects pins u_lane_*/br_out*]]]
foreach query $queries {
  set name [lindex $query 0]
  set paths [find_timing_paths {*}[lrange $query 1 end] -path_delay max -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    stop "no path for $name"
  }
  set path [lindex $paths 0]
  puts [format "top_read_paths: %-36s %8.1f ps  %s -> %s" $name [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
puts "top_read_paths: done"
