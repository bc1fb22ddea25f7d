# Lane pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set pin_layer $::env(LANE_PIN_LAYER)

# Return the bits of a port group in index order, west to east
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
    error "lane_pins: no port matches $pattern"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# Spread pins evenly over a stretch of one edge
proc place_row {names y x_start x_end layer} {
  set count [llength $names]
  set step [expr {($x_end - $x_start) / max(1, $count)}]
  set x [expr {$x_start + $step / 2}]
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    set x [expr {$x + $step}]
  }
}

set x_low 1.0
set x_high [expr {$die_width - 1.0}]
set middle [expr {$die_width / 2}]

# North edge: window, coefficient port, bank select, trim taps, test and scan
set north {}
foreach pattern {smp_win* coef_we coef_bank coef_tap* coef_data* bank_sel trim_coef* test_mode scan_en scan_in* scan_out*} {
  lappend north {*}[port_bits $block $pattern]
}
place_row $north $die_height $x_low $x_high $pin_layer

# South edge west: exchange bus out and in
set exchange {}
foreach pattern {br_out* nbr_in*} {
  lappend exchange {*}[port_bits $block $pattern]
}
place_row $exchange 0 $x_low [expr {$middle - 2.5}] $pin_layer

# South edge middle: clocks between their resets, at the lane's clock tap
set x [expr {$middle - 1.5}]
foreach name {rst_core_n clk_core clk_half rst_half_n} {
  place_pin -pin_name $name -layer $pin_layer -location [list $x 0] -force_to_die_boundary
  set x [expr {$x + 1.0}]
}

# South edge east: DAC sample
set dac [port_bits $block dac_out*]
place_row $dac 0 [expr {$middle + 2.5}] $x_high $pin_layer

# Check that every port has its place
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0 || [[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "lane_pins: ports without a place: $unplaced"
}
puts "Lane pins: [llength $north] north, [expr {[llength $exchange] + 4 + [llength $dac]}] south"
