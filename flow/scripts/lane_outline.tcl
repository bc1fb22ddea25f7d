# Lane outline

# The outline is found here rather than in the configuration, so that it follows
# the netlist: the core keeps its planned width, and its height gives the planned
# utilization with every flop counted at the size of its scan flop.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Sum the cell area
set cell_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive vt]} {
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master ne "NULL"} {
      set master $scan_master
      incr flops
    }
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# Size the core on the site grid
set site NULL
foreach lib [$db getLibs] {
  if {$site eq "NULL"} {
    set site [$lib findSite $::env(PLACE_SITE)]
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set utilization [expr {$::env(LANE_UTILIZATION) / 100.0}]
set sites [expr {round($::env(LANE_CORE_WIDTH) / $site_width)}]
set core_width [expr {$sites * $site_width}]
set rows [expr {int(ceil($cell_area / $utilization / $core_width / $row_height))}]
set core_height [expr {$rows * $row_height}]

# Put the margin round the core
set margin $::env(LANE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]

puts [format "Lane outline: cell area %.1f um2 with %d flops at scan size, core %.3f x %.3f um (%d rows), %.1f%% utilization" \
  $cell_area $flops $core_width $core_height $rows [expr {100.0 * $cell_area / ($core_width * $core_height)}]]
puts "Lane outline: DIE_AREA $::env(DIE_AREA), CORE_AREA $::env(CORE_AREA)"
