# Hold slack of named pins with one corner loaded
#
# With several corners in one session, a divided clock gets the slow corner's
# latency up to its divider at the fast corner too, so the flow's own session
# misjudges hold on the divided clocks' port paths at the fast corner. This
# script runs in a session of its own on a database that the flow wrote: it
# reads the libraries of one corner (CORNER_SLACK_CORNER, whose
# CORNER_LIB_FILES list them), the database, the constraints with the built
# tree and placement parasitics, and writes the hold slack in ps of each pin
# that CORNER_SLACK_PINS lists (one name a line) to CORNER_SLACK_OUT, as
# "pin slack" lines, or "pin none" where the pin has no hold check. It stops
# on a pin that it can't find.

foreach name {CORNER_SLACK_CORNER CORNER_LIB_FILES CORNER_SLACK_ODB CORNER_SLACK_SDC CORNER_SLACK_PINS
              CORNER_SLACK_OUT PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "corner_slack: $name is not set"
  }
}
foreach name {CORNER_SLACK_ODB CORNER_SLACK_SDC CORNER_SLACK_PINS} {
  if {![file readable $::env($name)]} {
    error "corner_slack: $name names no readable file: $::env($name)"
  }
}

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(CORNER_LIB_FILES) {
  if {![file readable $lib]} {
    error "corner_slack: no library $lib"
  }
  read_liberty $lib
}
read_db $::env(CORNER_SLACK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(CORNER_SLACK_SDC)
estimate_parasitics -placement

set file [open $::env(CORNER_SLACK_PINS)]
set names [split [string trim [read $file]] \n]
close $file
if {[llength $names] == 0} {
  error "corner_slack: $::env(CORNER_SLACK_PINS) lists no pin"
}
set out [open $::env(CORNER_SLACK_OUT) w]
set unchecked 0
foreach name $names {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    error "corner_slack: no pin $name"
  }
  set slack [get_property $pin slack_min]
  if {![string is double -strict $slack]} {
    error "corner_slack: $name has a slack that is no number ($slack)"
  }
  # A pin without a hold check is written as such
  if {abs($slack) > 1e6} {
    puts $out "$name none"
    incr unchecked
  } else {
    puts $out [format "%s %.3f" $name $slack]
  }
}
close $out
puts "Corner slack: [llength $names] pins at $::env(CORNER_SLACK_CORNER) written to $::env(CORNER_SLACK_OUT), $unchecked without a hold check"
