# Lane outline

# The outline was fixed at RTL freeze (LANE_DIE_AREA and LANE_CORE_AREA): the
# planned core width, and the height that gave the planned utilization on the
# frozen netlist with every flop counted at the size of its scan flop. This
# script sets it and reports the utilization that the netlist gives in it,
# beside the outline that the same rule would give now.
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
puts [format "Lane outline: cell area %.1f um2 with %d flops at scan size; the rule would give core %.3f x %.3f um (%d rows), die 0 0 %.3f %.3f" \
  $cell_area $flops $core_width $core_height $rows $die_width $die_height]

# Set the frozen outline
foreach name {LANE_DIE_AREA LANE_CORE_AREA} {
  if {![info exists ::env($name)] || [llength $::env($name)] != 4} {
    error "lane_outline: $name must give four coordinates in um"
  }
}
lassign $::env(LANE_CORE_AREA) x0 y0 x1 y1
set frozen_width [expr {$x1 - $x0}]
set frozen_height [expr {$y1 - $y0}]
if {abs($frozen_width - $core_width) > 0.001} {
  error "lane_outline: the frozen core is $frozen_width um wide, LANE_CORE_WIDTH gives $core_width"
}
set ::env(CORE_AREA) $::env(LANE_CORE_AREA)
set ::env(DIE_AREA) $::env(LANE_DIE_AREA)
lassign $::env(DIE_AREA) d0 d1 d2 d3
puts [format "Lane outline: frozen core %.3f x %.3f um, %.1f%% utilization, die %.1f um2" \
  $frozen_width $frozen_height [expr {100.0 * $cell_area / ($frozen_width * $frozen_height)}] [expr {($d2 - $d0) * ($d3 - $d1)}]]
puts "Lane outline: DIE_AREA $::env(DIE_AREA), CORE_AREA $::env(CORE_AREA)"
