# Lane row and SRAM row

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Return the instances of a master, sorted by the numbers in their names
proc instances_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [regsub -all {[^0-9]} [$inst getName] ""] $inst]
    }
  }
  if {[llength $found] == 0} {
    error "top_macros: no instance of $master_name"
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

# Give a macro its halo, a keep-out for cells on every side
proc set_halo {inst halo} {
  set width [expr {round($halo * [[ord::get_db_block] getDbUnitsPerMicron])}]
  odb::dbBox_create $inst $width $width $width $width
}

# Lanes 0 to 7 west to east, all in orientation N, on the south strip
set lanes [instances_of $block fpi_lane]
set lane_master [$db findMaster fpi_lane]
set lane_width [microns [$lane_master getWidth]]
set lane_height [microns [$lane_master getHeight]]
set channel $::env(LANE_CHANNEL)
set lane_y [expr {$core_y + $::env(SOUTH_STRIP)}]
set lane_x {}
set index 0
foreach lane $lanes {
  set x [expr {$core_x + $channel / 2 + $index * ($lane_width + $channel)}]
  place_macro -macro_name [$lane getName] -location [list $x $lane_y] -orientation R0
  $lane setPlacementStatus FIRM
  set_halo $lane $::env(LANE_HALO)
  lappend lane_x [microns [[$lane getBBox] xMin]]
  incr index
}
set lane_top [microns [[[lindex $lanes 0] getBBox] yMax]]
puts [format "Top macros: %d lanes from x %.3f, %.1f um apart, y %.3f to %.3f" \
  [llength $lanes] [lindex $lane_x 0] [expr {$lane_width + $channel}] $lane_y $lane_top]

# SRAMs over lanes 4 to 6, in mirrored pairs that face a shared pin channel
# A pair holds the same column of two groups, so that each column's read data
# and its group select sit in one channel. Column 0 lies west, nearest the
# gearbox over lanes 3 and 4.
set srams {}
foreach inst [$block getInsts] {
  if {[regexp {u_sram_g([0-9]+)_c([0-9]+)} [$inst getName] -> group column]} {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      dict set srams $group,$column $inst
    }
  }
}
set sram_master [$db findMaster fakeregfile_128x64]
set sram_width [microns [$sram_master getWidth]]
set pin_channel $::env(SRAM_CHANNEL)
set pairs {}
foreach column {0 1 2} {
  foreach groups {{0 1} {2 3}} {
    lappend pairs [lmap group $groups {dict get $srams $group,$column}]
  }
}
set span_start [lindex $lane_x 4]
set span_end [expr {[lindex $lane_x 6] + $lane_width}]
set pair_width [expr {2 * $sram_width + $pin_channel}]
set gap [expr {($span_end - $span_start - [llength $pairs] * $pair_width) / ([llength $pairs] - 1)}]
if {$gap < 2 * $::env(SRAM_HALO)} {
  error "top_macros: the SRAM pairs do not fit over lanes 4 to 6"
}
set sram_y [expr {$lane_top + $::env(SRAM_BUS_GAP)}]
set x $span_start
foreach pair $pairs {
  lassign $pair west east
  place_macro -macro_name [$west getName] -location [list $x $sram_y] -orientation MY
  place_macro -macro_name [$east getName] -location [list [expr {$x + $sram_width + $pin_channel}] $sram_y] -orientation R0
  foreach inst $pair {
    $inst setPlacementStatus FIRM
    set_halo $inst $::env(SRAM_HALO)
  }
  set x [expr {$x + $pair_width + $gap}]
}
puts [format "Top macros: %d SRAMs in %d pairs from x %.3f to %.3f, y %.3f, pin channel %.1f um, %.1f um between pairs" \
  [dict size $srams] [llength $pairs] $span_start $span_end $sram_y $pin_channel $gap]
