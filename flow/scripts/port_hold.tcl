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
# A register is taken while its hold slack is under PORT_HOLD_MARGIN, and a
# cell kept only if hold reaches that margin and setup keeps
# PORT_HOLD_SETUP_MARGIN: on lane-route-3, where the step asked for 0 ps of
# each, 25 of its registers missed hold by up to 3.6 ps after routing. Slack
# is read on the resizer's own update of the nets that it changes, which drifts
# by a few ps from a new estimate of the whole design.
#
# Environment: PORT_HOLD_CELLS (buffer cells, fastest first), PORT_HOLD_MARGIN
# and PORT_HOLD_SETUP_MARGIN (ps), PORT_ALIGN_SKIP (input port patterns left out: clocks, scan and test
# ports).

foreach name {PORT_HOLD_CELLS PORT_HOLD_MARGIN PORT_HOLD_SETUP_MARGIN PORT_ALIGN_SKIP} {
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
set margin $::env(PORT_HOLD_MARGIN)
set setup_margin $::env(PORT_HOLD_SETUP_MARGIN)
estimate_parasitics -placement
set fixed 0
set left {}
# Put a buffer of the given cell in front of a data pin; return its name
proc ::port_hold::insert {pin cell} {
  set block [ord::get_db_block]
  set buffer "port_hold_$::port_hold::count"
  incr ::port_hold::count
  set location [[sta::sta_to_db_inst [$pin instance]] getLocation]
  set dbu [$block getDbUnitsPerMicron]
  # insert_buffer appends a number to the name and returns the instance
  set made [insert_buffer -buffer_cell $cell -net [get_nets -of_objects $pin] -load_pins [list $pin] \
    -buffer_name $buffer -location [list [expr {double([lindex $location 0]) / $dbu}] [expr {double([lindex $location 1]) / $dbu}]]]
  set buffer [get_full_name $made]
  if {[$block findInst $buffer] eq "NULL"} {
    error "port_hold: insert_buffer made no instance $buffer"
  }
  # The resizer updates the parasitics of the nets that it changes, so the
  # slack is read without a new estimate of the whole design (17 s each)
  return $buffer
}

# Take a buffer out again, by name. The resizer's remove_buffers strips every
# buffer, the clock tree too, when its argument matches nothing, so the name is
# checked first, and the pin must be back on the buffer's driver after.
proc ::port_hold::remove {buffer pin} {
  set block [ord::get_db_block]
  set inst [$block findInst $buffer]
  if {$inst eq "NULL"} {
    error "port_hold: no instance $buffer to take out"
  }
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  remove_buffers [list $buffer]
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {[$block findInst $buffer] ne "NULL" || $net eq "NULL" || [$net getFirstOutput] ne $driver} {
    error "port_hold: $buffer was not taken out cleanly"
  }
}

foreach pin [::port_hold::input_pins] {
  lassign [::port_hold::slacks $pin] hold setup
  if {$hold >= $margin} {
    continue
  }
  set name [get_full_name $pin]
  set kept ""
  # The cell that reaches the margin, or else the one that gains most hold
  # with setup kept positive
  set best ""
  set best_hold $hold
  foreach cell $::env(PORT_HOLD_CELLS) {
    set buffer [::port_hold::insert $pin $cell]
    lassign [::port_hold::slacks $pin] new_hold new_setup
    if {$new_hold >= $margin && $new_setup >= $setup_margin} {
      set kept $cell
      break
    }
    if {$new_setup >= $setup_margin && $new_hold > $best_hold} {
      set best $cell
      set best_hold $new_hold
    }
    ::port_hold::remove $buffer $pin
  }
  if {$kept eq "" && $best ne ""} {
    ::port_hold::insert $pin $best
    lassign [::port_hold::slacks $pin] new_hold new_setup
    set kept $best
  }
  if {$kept ne ""} {
    incr fixed
    puts [format "Port hold: %s hold %.1f setup %.1f ps, now %.1f and %.1f behind %s" $name $hold $setup $new_hold $new_setup $kept]
  } else {
    lappend left $name
    puts [format "Port hold: %s hold %.1f setup %.1f ps, no cell of PORT_HOLD_CELLS gains hold with setup kept" $name $hold $setup]
  }
}
puts "Port hold: $fixed registers given a buffer, [llength $left] left"

# The port registers' worst slack on a new estimate of the whole design
estimate_parasitics -placement
set worst_hold ""
set worst_setup ""
foreach pin [::port_hold::input_pins] {
  lassign [::port_hold::slacks $pin] hold setup
  set worst_hold [expr {$worst_hold eq "" ? $hold : min($worst_hold, $hold)}]
  set worst_setup [expr {$worst_setup eq "" ? $setup : min($worst_setup, $setup)}]
}
puts [format "Port hold: input port registers now at worst %.1f ps hold and %.1f ps setup" $worst_hold $worst_setup]
