# Timing model read-back

proc stop {message} {
  puts "read_models: FAIL $message"
  exit 1
}

foreach name {MODEL_LIB MODEL_PORTS MODEL_CELL} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set lib $::env(MODEL_LIB)
if {![file isfile $lib] || [file size $lib] == 0} {
  stop "$lib is missing or empty"
}
if {[catch {read_liberty $lib} result]} {
  stop "read_liberty $lib failed: $result"
}
set cells [get_lib_cells -quiet */$::env(MODEL_CELL)]
if {[llength $cells] != 1} {
  stop "[llength $cells] cells named $::env(MODEL_CELL) in $lib, not one"
}
set cell [lindex $cells 0]

# Count the arc sets into each port
# A setup or hold check ends on its input, a clock-to-output arc on its output.
set ends {}
set total 0
foreach arc_set [$cell timing_arc_sets] {
  dict incr ends [get_name [$arc_set to]]
  incr total
}

# Every timed port must have one
set channel [open $::env(MODEL_PORTS)]
set header [gets $channel]
if {$header ne "port\tdirection\tkind"} {
  stop "$::env(MODEL_PORTS) does not start with the port list's header"
}
set timed 0
set bare {}
while {[gets $channel line] >= 0} {
  set fields [split $line \t]
  if {[llength $fields] != 3} {
    stop "unparsed line in $::env(MODEL_PORTS): '$line'"
  }
  lassign $fields port direction kind
  if {$kind ne "timed"} {
    continue
  }
  incr timed
  if {![dict exists $ends $port]} {
    lappend bare $port
  }
}
close $channel
if {$timed == 0} {
  stop "no timed port in $::env(MODEL_PORTS)"
}
if {[llength $bare] > 0} {
  stop "[llength $bare] of $timed timed ports have no arc in $lib as OpenSTA reads it: [lrange $bare 0 9]"
}
puts "read_models: PASS [file tail $lib]: $total arc sets, each of the $timed timed ports has an arc"
exit 0
