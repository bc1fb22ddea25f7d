# Hold repair at the input port registers, one measured buffer at a time
#
# The half input ports leave the lane's registers a window of about 17 ps at
# SS between setup and hold (the 133 ps share, less 40 ps of uncertainty, the
# setup and hold times and the derate on two trees). The resizer's hold repair
# refused to put a buffer into such a path, although one fitted: its estimate
# of a buffer's delay left no setup. This step tries the cells of
# PORT_HOLD_CELLS in turn, fastest first, in front of each port register input
# that misses hold at a corner of the session, and keeps the first with which
# hold and setup both meet, measured on the placement parasitics. Where none
# does, it keeps none and says so.
#
# Environment: PORT_HOLD_CELLS (buffer cells, fastest first), PORT_ALIGN_SKIP
# (input port patterns left out: clocks, scan and test ports).

foreach name {PORT_HOLD_CELLS PORT_ALIGN_SKIP} {
  if {![info exists ::env($name)]} {
    error "port_hold: $name is not set"
  }
}
foreach cell $::env(PORT_HOLD_CELLS) {
  if {[llength [get_lib_cells -quiet */$cell]] == 0} {
    error "port_hold: no cell $cell"
  }
}

namespace eval ::port_hold {
  variable count 0
}

# Data pins of the registers that capture functional inputs
proc ::port_hold::input_pins {} {
  set inputs {}
  foreach port [all_inputs] {
    set skip 0
    foreach pattern $::env(PORT_ALIGN_SKIP) {
      if {[string match $pattern [get_full_name $port]]} {
        set skip 1
      }
    }
    if {!$skip} {
      lappend inputs $port
    }
  }
  if {[llength $inputs] == 0} {
    error "port_hold: no functional input port"
  }
  return [get_fanout -from $inputs -endpoints_only -flat]
}

proc ::port_hold::slacks {pin} {
  return [list [get_property $pin slack_min] [get_property $pin slack_max]]
}

set block [ord::get_db_block]
estimate_parasitics -placement
set fixed 0
set left {}
foreach pin [::port_hold::input_pins] {
  lassign [::port_hold::slacks $pin] hold setup
  if {$hold >= 0.0} {
    continue
  }
  set name [get_full_name $pin]
  set kept ""
  foreach cell $::env(PORT_HOLD_CELLS) {
    set buffer "port_hold_$::port_hold::count"
    incr ::port_hold::count
    set location [[sta::sta_to_db_inst [$pin instance]] getLocation]
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell $cell -net [get_nets -of_objects $pin] -load_pins [list $pin] \
      -buffer_name $buffer -location [list [expr {double([lindex $location 0]) / $dbu}] [expr {double([lindex $location 1]) / $dbu}]]
    estimate_parasitics -placement
    lassign [::port_hold::slacks $pin] new_hold new_setup
    if {$new_hold >= 0.0 && $new_setup >= 0.0} {
      set kept $cell
      break
    }
    remove_buffers [list $buffer]
    estimate_parasitics -placement
  }
  if {$kept ne ""} {
    incr fixed
    puts [format "Port hold: %s hold %.1f setup %.1f ps, now %.1f and %.1f behind %s" $name $hold $setup $new_hold $new_setup $kept]
  } else {
    lappend left $name
    puts [format "Port hold: %s hold %.1f setup %.1f ps, no cell of PORT_HOLD_CELLS fits" $name $hold $setup]
  }
}
puts "Port hold: $fixed registers given a buffer, [llength $left] left"
