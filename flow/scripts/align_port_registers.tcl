# Input port registers at or after the mean clock arrival
#
# Input budgets count from the mean clock arrival at the registers. A register
# that captures an input loses any lead of its clock over the mean from its
# setup window, and its path from the pin is one buffer and at most one gate
# long, so no repair on the data side can win that back. On the half clock the
# window is narrower still: the lane's 133 ps share holds 40 ps of uncertainty,
# the setup time and 5% of derate on each side of a tree of about 250 ps.
# After the tree is built, each such register whose clock arrives more than
# PORT_ALIGN_TOLERANCE (ps) before its clock's target in PORT_ALIGN_TARGETS
# (ps after the mean, at the corner PORT_ALIGN_CORNER) is moved behind a buffer
# on its own leaf, one round at a time. A later clock costs these registers
# hold, which the repair that follows wins back on the data side, where the
# input budget's credit for the launching register leaves room.
#
# Environment: PORT_ALIGN_CORNER (a corner of the session), PORT_ALIGN_BUFFER (a
# buffer cell), PORT_ALIGN_TARGETS (clock name and ps, in pairs),
# PORT_ALIGN_TOLERANCE (ps), PORT_ALIGN_ROUNDS, PORT_ALIGN_SKIP (input port
# patterns left out: clocks, scan and test ports).

source /opt/signoff/sdc.tcl

foreach name {PORT_ALIGN_CORNER PORT_ALIGN_BUFFER PORT_ALIGN_TARGETS PORT_ALIGN_TOLERANCE PORT_ALIGN_ROUNDS PORT_ALIGN_SKIP} {
  if {![info exists ::env($name)]} {
    error "align_port_registers: $name is not set"
  }
}

namespace eval ::port_align {
  variable count 0
}

# Clock pins of the registers that capture functional inputs
proc ::port_align::input_registers {} {
  set inputs {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    set skip 0
    foreach pattern $::env(PORT_ALIGN_SKIP) {
      if {[string match $pattern $name]} {
        set skip 1
      }
    }
    if {!$skip} {
      lappend inputs $port
    }
  }
  if {[llength $inputs] == 0} {
    error "align_port_registers: no functional input port"
  }
  set pins {}
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    set clock_pin ""
    foreach other [get_pins -of_objects [$pin instance]] {
      if {[get_property $other lib_pin_name] eq "CLK"} {
        set clock_pin $other
      }
    }
    if {$clock_pin eq ""} {
      error "align_port_registers: [get_full_name $pin] is no register input with a CLK pin"
    }
    dict set pins [get_full_name $clock_pin] $clock_pin
  }
  return [dict values $pins]
}

# Clock pins of the registers that drive functional outputs
proc ::port_align::output_registers {} {
  set outputs {}
  foreach port [all_outputs] {
    set name [get_full_name $port]
    set skip 0
    foreach pattern $::env(PORT_ALIGN_SKIP) {
      if {[string match $pattern $name]} {
        set skip 1
      }
    }
    if {!$skip} {
      lappend outputs $port
    }
  }
  if {[llength $outputs] == 0} {
    error "align_port_registers: no functional output port"
  }
  set pins {}
  foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
    if {[$pin is_top_level_port]} {
      continue
    }
    set clock_pin ""
    foreach other [get_pins -of_objects [$pin instance]] {
      if {[get_property $other lib_pin_name] eq "CLK"} {
        set clock_pin $other
      }
    }
    if {$clock_pin eq ""} {
      error "align_port_registers: [get_full_name $pin] starts an output path and is no register with a CLK pin"
    }
    dict set pins [get_full_name $clock_pin] $clock_pin
  }
  return [dict values $pins]
}

# {clock {pin offset_ps}} for the given register clock pins, against each clock's mean
proc ::port_align::offsets {corner {registers {}}} {
  if {[llength $registers] == 0} {
    set registers [::port_align::input_registers]
  }
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  set means {}
  dict for {clock pins} $latencies {
    set values {}
    dict for {pin corners} $pins {
      if {![dict exists $corners $corner]} {
        error "align_port_registers: no latency at corner $corner for [get_full_name $pin]"
      }
      lappend values [dict get $corners $corner]
    }
    dict set means $clock [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  set offsets {}
  foreach pin $registers {
    set found 0
    dict for {clock pins} $latencies {
      if {[dict exists $pins $pin]} {
        set latency [dict get $pins $pin $corner]
        dict set offsets $clock $pin [expr {($latency - [dict get $means $clock]) * 1e12}]
        set found 1
      }
    }
    if {!$found} {
      error "align_port_registers: [get_full_name $pin] has no propagated clock"
    }
  }
  return $offsets
}

proc ::port_align::report {title offsets {kind input}} {
  dict for {clock pins} $offsets {
    set values [dict values $pins]
    puts [format "Port alignment %s: %s, %d %s registers, offset from the mean %.1f to %.1f ps" \
      $title $clock [llength $values] $kind [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
}

set corner $::env(PORT_ALIGN_CORNER)
set tolerance $::env(PORT_ALIGN_TOLERANCE)
set targets $::env(PORT_ALIGN_TARGETS)
set buffer_cell $::env(PORT_ALIGN_BUFFER)
if {[llength [get_lib_cells -quiet */$buffer_cell]] == 0} {
  error "align_port_registers: no cell $buffer_cell"
}
set block [ord::get_db_block]

estimate_parasitics -placement
set offsets [::port_align::offsets $corner]
::port_align::report before $offsets
foreach clock [dict keys $offsets] {
  if {![dict exists $targets $clock]} {
    error "align_port_registers: PORT_ALIGN_TARGETS names no target for $clock"
  }
}
for {set round 1} {$round <= $::env(PORT_ALIGN_ROUNDS)} {incr round} {
  # Group the early registers by the leaf net that clocks them
  set groups {}
  dict for {clock pins} $offsets {
    set least [expr {[dict get $targets $clock] - $tolerance}]
    dict for {pin offset} $pins {
      if {$offset < $least} {
        dict lappend groups [get_full_name [get_nets -of_objects $pin]] $pin
      }
    }
  }
  if {[dict size $groups] == 0} {
    break
  }
  set dbu [$block getDbUnitsPerMicron]
  dict for {net_name pins} $groups {
    set x 0
    set y 0
    foreach pin $pins {
      lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] inst_x inst_y
      incr x $inst_x
      incr y $inst_y
    }
    set location [list [expr {double($x) / [llength $pins] / $dbu}] [expr {double($y) / [llength $pins] / $dbu}]]
    set name "port_align_$::port_align::count"
    incr ::port_align::count
    insert_buffer -buffer_cell $buffer_cell -net [get_nets -of_objects [lindex $pins 0]] \
      -load_pins $pins -location $location -buffer_name $name -net_name ${name}_clk
  }
  puts "Port alignment round $round: [dict size $groups] leaf groups behind a $buffer_cell"
  estimate_parasitics -placement
  set offsets [::port_align::offsets $corner]
  ::port_align::report "after round $round" $offsets
}
puts "Port alignment: $::port_align::count buffers"

# Output port registers clocked after their target: one level up the tree
# An output register clocked late loses that lag from its output budget, which
# holds its clock-to-output, its port buffer, the uncertainty and the derate.
# The late registers of each leaf get a buffer of their own (PORT_ALIGN_OUTPUT_BUFFER)
# amid them, fed from the net that feeds the leaf buffer's parent, so that they
# sit one buffer's delay earlier and their clock pins see no more load than a
# leaf's. Hung straight on the parent net, they raised its slew over the limit
# (lane-route-3). PORT_ALIGN_OUTPUT_TARGETS (clock name and ps after the mean, in
# pairs) turns this on.
if {[info exists ::env(PORT_ALIGN_OUTPUT_TARGETS)]} {
  if {![info exists ::env(PORT_ALIGN_OUTPUT_BUFFER)]} {
    error "align_port_registers: PORT_ALIGN_OUTPUT_BUFFER is not set"
  }
  set output_master [[ord::get_db] findMaster $::env(PORT_ALIGN_OUTPUT_BUFFER)]
  if {$output_master eq "NULL"} {
    error "align_port_registers: no cell $::env(PORT_ALIGN_OUTPUT_BUFFER)"
  }
  set output_targets $::env(PORT_ALIGN_OUTPUT_TARGETS)
  set output_pins [::port_align::output_registers]
  set offsets [::port_align::offsets $corner $output_pins]
  ::port_align::report before $offsets output
  set moved 0
  set buffers 0
  set groups {}
  dict for {clock pins} $offsets {
    if {![dict exists $output_targets $clock]} {
      error "align_port_registers: PORT_ALIGN_OUTPUT_TARGETS names no target for $clock"
    }
    set most [expr {[dict get $output_targets $clock] + $tolerance}]
    dict for {pin offset} $pins {
      if {$offset > $most} {
        dict lappend groups [get_full_name [get_nets -of_objects $pin]] $pin
      }
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  dict for {net_name pins} $groups {
    # The leaf's buffer, its parent's buffer, and the net that feeds that
    set iterm [sta::sta_to_db_pin [lindex $pins 0]]
    set leaf_driver [[$iterm getNet] getFirstOutput]
    if {$leaf_driver eq "NULL"} {
      error "align_port_registers: $net_name has no driver"
    }
    set leaf_input [[$leaf_driver getInst] findITerm A]
    set parent_driver [expr {$leaf_input eq "NULL" || [$leaf_input getNet] eq "NULL" ? "NULL" : [[$leaf_input getNet] getFirstOutput]}]
    set parent_input [expr {$parent_driver eq "NULL" ? "NULL" : [[$parent_driver getInst] findITerm A]}]
    if {$parent_input eq "NULL" || [$parent_input getNet] eq "NULL"} {
      puts "Port alignment: $net_name has no buffer two levels up; its registers stay"
      continue
    }
    set feed [$parent_input getNet]
    set x 0
    set y 0
    foreach pin $pins {
      set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set name "port_align_out_$::port_align::count"
    incr ::port_align::count
    set inst [odb::dbInst_create $block $output_master $name]
    $inst setLocation [expr {$x / [llength $pins] - [$output_master getWidth] / 2}] [expr {$y / [llength $pins] - [$output_master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    [$inst findITerm A] connect $feed
    [$inst findITerm Y] connect $net
    foreach pin $pins {
      set iterm [sta::sta_to_db_pin $pin]
      $iterm disconnect
      $iterm connect $net
      incr moved
    }
    incr buffers
  }
  estimate_parasitics -placement
  ::port_align::report "after" [::port_align::offsets $corner $output_pins] output
  puts "Port alignment: $moved output registers moved one level up, behind $buffers buffers of their own"
}
