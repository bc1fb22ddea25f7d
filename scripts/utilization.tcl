# Utilization and SLVT share

set root [file normalize [file join [file dirname [info script]] ..]]
set failures 0

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}

proc microns {value block} {
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

# Count one level's cells and area
# Taps, fill, decaps and endcaps are physical only and count nowhere. Macros
# (SRAMs and lanes) count in the area, never among the standard cells.
proc survey {block} {
  set area 0.0
  set cells 0
  set slvt 0
  foreach instance [$block getInsts] {
    set master [$instance getMaster]
    set type [$master getType]
    if {$type in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      continue
    }
    set area [expr {$area + [microns [$master getWidth] $block] * [microns [$master getHeight] $block]}]
    if {[$master isBlock]} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx] $block] * [microns [$core dy] $block]}]
  return [dict create area $area core $core_area cells $cells slvt $slvt]
}

proc read_level {name path} {
  if {![file isfile $path]} {
    puts "FAIL $name: $path is missing"
    puts "utilization: FAIL"
    exit 1
  }
  set database [odb::dbDatabase_create]
  odb::read_db $database $path
  set block [[$database getChip] getBlock]
  if {[$block getName] ne $name} {
    puts "FAIL $path holds [$block getName], not $name"
    puts "utilization: FAIL"
    exit 1
  }
  return $block
}

# Limits
set growth [setting UTIL_GROWTH 10.0]
set slvt_limit 35.0
set channel_limit 12.0
set starts {fpi_lane 58.0 peregrine_fpi 52.0}
set lane_count 8

# Read both levels
set signoff_dir [setting UTIL_SIGNOFF_DIR $root/build/signoff]
set paths [dict create \
  fpi_lane [setting UTIL_LANE_ODB $signoff_dir/fpi_lane/layout/final.odb] \
  peregrine_fpi [setting UTIL_TOP_ODB $signoff_dir/peregrine_fpi/layout/final.odb]]
set blocks {}
dict for {name path} $paths {
  puts "utilization: reading $name from $path"
  dict set blocks $name [read_level $name $path]
}

# Utilization of each level
set figures {}
dict for {name block} $blocks {
  set counts [survey $block]
  dict set figures $name $counts
  set percent [expr {100.0 * [dict get $counts area] / [dict get $counts core]}]
  set ceiling [expr {[dict get $starts $name] + $growth}]
  puts [format "utilization %-14s %6.1f %% (%.0f um2 over a core of %.0f um2), start %.0f %%, at most %.0f %%" \
    $name $percent [dict get $counts area] [dict get $counts core] [dict get $starts $name] $ceiling]
  if {$percent > $ceiling} {
    fail [format "%s utilization %.1f %% is over %.0f %%" $name $percent $ceiling]
  }
}

# Channels between lanes
set top [dict get $blocks peregrine_fpi]
set lanes {}
foreach instance [$top getInsts] {
  if {[[$instance getMaster] getName] eq "fpi_lane"} {
    set box [$instance getBBox]
    lappend lanes [list [$box xMin] [$box xMax] [$box yMin] [$instance getName]]
  }
}
if {[llength $lanes] != $lane_count} {
  fail "[llength $lanes] lane instances at the top, not $lane_count"
}
set lanes [lsort -integer -index 0 $lanes]
set widest 0.0
for {set k 1} {$k < [llength $lanes]} {incr k} {
  lassign [lindex $lanes [expr {$k - 1}]] west_min west_max west_y west_name
  lassign [lindex $lanes $k] east_min east_max east_y east_name
  set channel [microns [expr {$east_min - $west_max}] $top]
  set widest [expr {max($widest, $channel)}]
  puts [format "channel %-9s to %-9s %5.2f um" $west_name $east_name $channel]
  if {$channel > $channel_limit || $channel < 0.0} {
    fail [format "channel between %s and %s is %.2f um, outside 0 to %.0f um" $west_name $east_name $channel $channel_limit]
  }
  if {$east_y != $west_y} {
    fail "$east_name is not in the row of $west_name"
  }
}

# SLVT share of standard cells
set lane_counts [dict get $figures fpi_lane]
set top_counts [dict get $figures peregrine_fpi]
set shares [list \
  fpi_lane [dict get $lane_counts slvt] [dict get $lane_counts cells] \
  peregrine_fpi [dict get $top_counts slvt] [dict get $top_counts cells] \
  design [expr {$lane_count * [dict get $lane_counts slvt] + [dict get $top_counts slvt]}] \
    [expr {$lane_count * [dict get $lane_counts cells] + [dict get $top_counts cells]}]]
foreach {name slvt cells} $shares {
  if {$cells == 0} {
    fail "$name has no standard cells"
    continue
  }
  set share [expr {100.0 * $slvt / $cells}]
  puts [format "slvt %-14s %6.1f %% (%d of %d standard cells), at most %.0f %%" $name $share $slvt $cells $slvt_limit]
  if {$share > $slvt_limit} {
    fail [format "%s SLVT share %.1f %% is over %.0f %%" $name $share $slvt_limit]
  }
}

if {$failures > 0} {
  puts "utilization: FAIL ($failures failures)"
  exit 1
}
puts "utilization: PASS"
exit 0
