# Top pin placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set core_x [expr {double([$core xMin]) / $dbu}]
set pin_layer $::env(TOP_PIN_LAYER)

# Return the bits of a port group in index order
proc port_bits {block pattern} {
  set bits {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name]} {
      set index 0
      regexp {\[([0-9]+)\]$} $name -> index
      lappend bits [list $index $name]
    }
  }
  if {[llength $bits] == 0} {
    error "top_pins: no port matches $pattern"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# Spread pins evenly over a stretch of one edge, west to east, on the layers given in turn
proc place_row {names y x_start x_end layers} {
  set count [llength $names]
  set step [expr {($x_end - $x_start) / max(1, $count)}]
  set x [expr {$x_start + $step / 2}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    set x [expr {$x + $step}]
    incr index
  }
}

# The lane row, as top_macros.tcl places it
set lane_master [$db findMaster fpi_lane]
set lane_width [expr {double([$lane_master getWidth]) / $dbu}]
set channel $::env(LANE_CHANNEL)
set row_start [expr {$core_x + $channel / 2}]
set row_end [expr {$row_start + 8 * $lane_width + 7 * $channel}]
set centre [expr {$row_start + 4 * $lane_width + 3.5 * $channel}]

# South edge centre: the core clock and its reset in the channel between
# lanes 3 and 4, flanked by the DAC phase and the skew-error word
place_pin -pin_name clk_core -layer $pin_layer -location [list $centre 0] -force_to_die_boundary
place_pin -pin_name rst_core_n -layer $pin_layer -location [list [expr {$centre + 1.0}] 0] -force_to_die_boundary
place_pin -pin_name dac_sync -layer $pin_layer -location [list [expr {$centre - 1.0}] 0] -force_to_die_boundary
set skew [port_bits $block dac_skew_err*]
place_row [lrange $skew 0 7] 0 [expr {$centre - 9.0}] [expr {$centre - 2.0}] $pin_layer
place_row [lrange $skew 8 end] 0 [expr {$centre + 2.0}] [expr {$centre + 9.0}] $pin_layer

# South edge under the lane row: DAC data in the DAC's own order, bit b of
# lane k on dac_data[8*b+k], index order west to east, split round the centre
set dac [port_bits $block dac_data*]
set half [expr {[llength $dac] / 2}]
place_row [lrange $dac 0 [expr {$half - 1}]] 0 $row_start [expr {$centre - 10.0}] $pin_layer
place_row [lrange $dac $half end] 0 [expr {$centre + 10.0}] $row_end $pin_layer

# South edge east: the PCS bus under the east column, on two layers to halve
# the pin density, with its clock and reset at the column's west end
set pcs_start [expr {$row_end + $channel / 2}]
set pcs_end [expr {$die_width - 1.0}]
place_pin -pin_name clk_pcs -layer $pin_layer -location [list $pcs_start 0] -force_to_die_boundary
place_pin -pin_name rst_pcs_n -layer $pin_layer -location [list [expr {$pcs_start + 1.0}] 0] -force_to_die_boundary
set pcs [concat [port_bits $block pcs_valid] [port_bits $block pcs_sof] [port_bits $block pcs_data*]]
place_row $pcs 0 [expr {$pcs_start + 2.0}] $pcs_end [list $pin_layer M7]

# North edge above each lane: that lane's four scan inputs and outputs
# (scan_in and scan_out 4k to 4k+3 for lane k), on a layer of their own beside
# the register port's pins. Their func-mode budget of 40% of a core period
# left too little for a route across the die from the west end.
set lane_scan_layer $::env(TOP_LANE_SCAN_PIN_LAYER)
set lane_scan {}
for {set k 0} {$k < 8} {incr k} {
  set names {}
  for {set c 0} {$c < 4} {incr c} {
    lappend names scan_in\[[expr {4 * $k + $c}]\] scan_out\[[expr {4 * $k + $c}]\]
  }
  foreach name $names {
    if {[$block findBTerm $name] eq "NULL"} {
      error "top_pins: no port $name"
    }
  }
  set x0 [expr {$row_start + $k * ($lane_width + $channel)}]
  place_row $names $die_height [expr {$x0 + 2.0}] [expr {$x0 + $lane_width - 2.0}] $lane_scan_layer
  lappend lane_scan {*}$names
}

# North edge west: test and the top's own scan chains
set test [concat [port_bits $block test_mode] [port_bits $block scan_en]]
foreach pattern {scan_in* scan_out*} {
  foreach name [port_bits $block $pattern] {
    if {$name ni $lane_scan} {
      lappend test $name
    }
  }
}
place_row $test $die_height 1.0 [expr {0.28 * $die_width}] $pin_layer

# North edge east of it: the register port, its clock and reset
set ctrl {}
foreach pattern {clk_ctrl rst_ctrl_n ctrl_req ctrl_we ctrl_addr* ctrl_wdata* ctrl_ack ctrl_rdata*} {
  lappend ctrl {*}[port_bits $block $pattern]
}
place_row $ctrl $die_height [expr {0.32 * $die_width}] [expr {0.62 * $die_width}] $pin_layer

# Check that every port has its place
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0 || [[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "top_pins: ports without a place: [lrange $unplaced 0 9]"
}
puts "Top pins: [expr {[llength $dac] + [llength $skew] + 3}] south centre and DAC, [expr {[llength $pcs] + 2}] PCS, [llength $lane_scan] lane scan, [llength $test] test, [llength $ctrl] register port"
