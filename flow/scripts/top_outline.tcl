# Top outline

# The outline was fixed at RTL freeze (TOP_DIE_AREA and TOP_CORE_AREA). It was
# found by this rule, which the script still reports: the width follows the
# lane row (a channel's half west of lane 0, eight lanes with their channels,
# and the east column for the PCS side); the height gives the planned
# utilization, counted as the flow counts it (top cells at their scan size,
# SRAMs and lanes over the core), and is never less than the south strip, the
# lane and the top strip need. The script stops if the frozen outline no
# longer holds the lane row or the strips.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Keep the clock unit's own cells
# The flow removes buffers ahead of placement, which would take out the delay
# line that matches the divided clocks' start, and resizing would detune it.
set kept 0
foreach inst [$block getInsts] {
  foreach pattern $::env(KEEP_CELLS) {
    if {[string match $pattern [$inst getName]]} {
      $inst setDoNotTouch 1
      incr kept
    }
  }
}
if {$kept < 7} {
  error "top_outline: only $kept clock unit cells match KEEP_CELLS"
}
puts "Clock unit cells kept: $kept"

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Sum the area of cells and macros
set cell_area 0.0
set lanes 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "fpi_lane"} {
    incr lanes
  }
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive vt]} {
    set excluded 0
    foreach pattern $::env(SCAN_EXCLUDE) {
      if {[string match $pattern [$inst getName]]} {
        set excluded 1
      }
    }
    if {!$excluded} {
      set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    }
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set lane_master [$db findMaster fpi_lane]
set lane_width [microns [$lane_master getWidth]]
set lane_height [microns [$lane_master getHeight]]

# Size the core on the site grid
set site NULL
foreach lib [$db getLibs] {
  if {$site eq "NULL"} {
    set site [$lib findSite $::env(PLACE_SITE)]
  }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set channel $::env(LANE_CHANNEL)
set row_width [expr {$lanes * $lane_width + ($lanes - 1) * $channel}]
set core_width [expr {$channel / 2 + $row_width + $::env(EAST_COLUMN)}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set least_height [expr {$::env(SOUTH_STRIP) + $lane_height + $::env(TOP_STRIP_MIN)}]
set planned_height [expr {$cell_area / ($::env(TOP_UTILIZATION) / 100.0) / $core_width}]
set core_height [expr {ceil(max($least_height, $planned_height) / $row_height) * $row_height}]

# Put the margin round the core
set margin $::env(TOP_MARGIN)
puts [format "Top outline: %d lanes of %.3f x %.3f um, cell and macro area %.0f um2" $lanes $lane_width $lane_height $cell_area]
puts [format "Top outline: the rule would give core %.3f x %.3f um (planned height %.1f um, least %.1f um), die 0 0 %.3f %.3f" \
  $core_width $core_height $planned_height $least_height [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]]

# Set the frozen outline
foreach name {TOP_DIE_AREA TOP_CORE_AREA} {
  if {![info exists ::env($name)] || [llength $::env($name)] != 4} {
    error "top_outline: $name must give four coordinates in um"
  }
}
lassign $::env(TOP_CORE_AREA) x0 y0 x1 y1
set frozen_width [expr {$x1 - $x0}]
set frozen_height [expr {$y1 - $y0}]
if {$frozen_width < $core_width - 0.001} {
  error "top_outline: the frozen core is $frozen_width um wide, the lane row needs $core_width"
}
if {$frozen_height < $least_height} {
  error "top_outline: the frozen core is $frozen_height um high, the strips and the lane need $least_height"
}
set ::env(CORE_AREA) $::env(TOP_CORE_AREA)
set ::env(DIE_AREA) $::env(TOP_DIE_AREA)
lassign $::env(DIE_AREA) d0 d1 d2 d3
puts [format "Top outline: frozen core %.3f x %.3f um (aspect %.2f), %.1f%% utilization, die %.0f um2" \
  $frozen_width $frozen_height [expr {$frozen_width / $frozen_height}] \
  [expr {100.0 * $cell_area / ($frozen_width * $frozen_height)}] [expr {($d2 - $d0) * ($d3 - $d1)}]]
puts "Top outline: DIE_AREA $::env(DIE_AREA), CORE_AREA $::env(CORE_AREA)"
