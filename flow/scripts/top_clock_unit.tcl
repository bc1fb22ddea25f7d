# Clock unit fence

# The dividers, their output cells, the delay line, the clock muxes and the
# core reset synchronizer stand at the clk_core pin in the south strip, where
# the three trunks start. A fence keeps them there through placement, so that
# the short paths among them, and from the synchronizer into the dividers, whose
# clock is the pin's own, stay short.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Find the unit's cells
set unit_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_clock_reset\.(half_q|quarter_q|u_bypass_delay\.|u_(core|half|quarter)_mux\.|u_(half|quarter)_out\.)} $name]} {
    lappend unit_cells $inst
  }
}
if {[llength $unit_cells] < 11} {
  error "top_clock_unit: only [llength $unit_cells] clock unit cells found"
}
# and the cells between each divider flop and its output cell, such as the
# inverter that makes the flop's QN a clock of the right sense
foreach out_name {u_clock_reset.u_half_out.u_cell u_clock_reset.u_quarter_out.u_cell} {
  set inst [$block findInst $out_name]
  if {$inst eq "NULL"} {
    error "top_clock_unit: no instance $out_name"
  }
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      error "top_clock_unit: the input of [$inst getName] has no driver"
    }
    set inst [$driver getInst]
    if {[regexp {_q\$} [$inst getName]] || [regexp {^u_clock_reset\.(half|quarter)_q} [$inst getName]]} {
      break
    }
    if {[$inst findITerm A] eq "NULL"} {
      error "top_clock_unit: [$inst getName] between a divider and $out_name is no buffer or inverter"
    }
    if {$inst ni $unit_cells} {
      lappend unit_cells $inst
    }
  }
}
# and the core reset synchronizer with the gates between it and the dividers'
# inputs, whose path from a register of the core tree into the dividers on the
# pin's own clock must stay short
proc unit_fanin {iterm depth} {
  set found {}
  set net [$iterm getNet]
  if {$net eq "NULL" || $depth == 0} {
    return {}
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return {}
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[regexp {^(SDFH|DFF|DLL)} $master]} {
    return {}
  }
  lappend found $inst
  foreach input [$inst getITerms] {
    if {[$input isInputSignal]} {
      lappend found {*}[unit_fanin $input [expr {$depth - 1}]]
    }
  }
  return $found
}
foreach inst [$block getInsts] {
  if {[string match u_clock_reset.u_core_reset.* [$inst getName]] && $inst ni $unit_cells} {
    lappend unit_cells $inst
  }
}
foreach name {u_clock_reset.half_q u_clock_reset.quarter_q} {
  set flop ""
  foreach inst $unit_cells {
    if {[string match ${name}\$* [$inst getName]]} {
      set flop $inst
    }
  }
  if {$flop eq ""} {
    error "top_clock_unit: no divider flop $name"
  }
  foreach inst [unit_fanin [$flop findITerm D] 3] {
    if {$inst ni $unit_cells} {
      lappend unit_cells $inst
    }
  }
}

# and the DAC sync register
# dac_sync gives the DAC the phase of the data in the DAC register row, so its
# register belongs to that row: at the south edge, at the same depth of the
# clk_core tree as the 112 data registers. Left free, the placer put it in the
# top strip beside the phase counter, 120 um from its pin, where it hung on a
# repeater of the north tree and came 86.7 ps after the clk_core port
# registers' mean at SS (top-route-2, limit 44.4 ps). Its pin stands 1 um west
# of clk_core, under this fence. A fence of its own, one cell in 3 x 1 um,
# made global placement diverge.
set sync_cells {}
foreach inst [$block getInsts] {
  foreach pattern $::env(DAC_SYNC_CELLS) {
    if {[string match $pattern [$inst getName]]} {
      lappend sync_cells $inst
    }
  }
}
if {[llength $sync_cells] != 1} {
  error "top_clock_unit: DAC_SYNC_CELLS matches [llength $sync_cells] cells, not the one dac_sync register"
}
lappend unit_cells {*}$sync_cells

# Fence them next to the pin
set pin_box [[$block findBTerm clk_core] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set width [expr {round($::env(CLOCK_UNIT_FENCE_WIDTH) * $dbu)}]
set height [expr {round($::env(CLOCK_UNIT_FENCE_HEIGHT) * $dbu)}]
set x0 [expr {$pin_x - $width / 2}]
set y0 [$core yMin]
# On the site grid: a fence edge between two sites let the detailed placer
# put the dac_sync register on a site that crosses it by 12 nm, and its
# region check then stopped a clean build of the top (3_5_place_dp)
set row [lindex [$block getRows] 0]
lassign [$row getOrigin] row_x row_y
set site_width [[$row getSite] getWidth]
set site_height [[$row getSite] getHeight]
set x0 [expr {$row_x + int(ceil(double($x0 - $row_x) / $site_width)) * $site_width}]
set width [expr {int(floor(double($width) / $site_width)) * $site_width}]
set y0 [expr {$row_y + int(ceil(double($y0 - $row_y) / $site_height)) * $site_height}]
set height [expr {int(floor(double($height) / $site_height)) * $site_height}]
set region [odb::dbRegion_create $block clock_unit]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}]
set group [odb::dbGroup_create $region clock_unit]
set area 0
foreach inst $unit_cells {
  $group addInst $inst
  set master [$inst getMaster]
  incr area [expr {[$master getWidth] * [$master getHeight]}]
}
puts [format "Clock unit: %d cells in a %.1f x %.1f um fence at the clk_core pin, %.0f%% full" \
  [llength $unit_cells] $::env(CLOCK_UNIT_FENCE_WIDTH) $::env(CLOCK_UNIT_FENCE_HEIGHT) \
  [expr {100.0 * $area / ($width * $height)}]]

