# Barred cells in the ECO layout

# Every cell whose master DONT_USE_CELLS names is listed with its origin:
# fill (filler_placement's FILLER_ cells), the start database (release
# 1.1), or this stage. A barred cell that
# the stage added fails the check, because the stage places none by name.
proc stop {message} {
  puts "eco1_cells: FAIL $message"
  exit 1
}

foreach name {CELLS_ODB CELLS_START CELLS_ADDED CELLS_OUT DONT_USE_CELLS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
foreach name {CELLS_ODB CELLS_START CELLS_ADDED} {
  if {![file readable $::env($name)]} {
    stop "$name names no readable file: $::env($name)"
  }
}

# Read the layout and the start
read_db $::env(CELLS_ODB)
set block [ord::get_db_block]
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(CELLS_START)
set start_block [[$start_db getChip] getBlock]

# Read the stage's added cells
set added {}
set file [open $::env(CELLS_ADDED)]
foreach name [split [string trim [read $file]] "\n"] {
  if {$name ne ""} {
    dict set added $name 1
  }
}
close $file
if {[dict size $added] == 0} {
  stop "no added cell in $::env(CELLS_ADDED)"
}

# Count the barred cells by master and origin
set listed {}
set barred {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set hit 0
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $master]} {
      set hit 1
      break
    }
  }
  if {!$hit} {
    continue
  }
  set name [$inst getName]
  if {[string match FILLER_* $name]} {
    set origin fill
  } elseif {[$start_block findInst $name] ne "NULL"} {
    set origin start
  } elseif {[dict exists $added $name]} {
    set origin eco1
    lappend barred "$name ($master)"
  } else {
    set origin unknown
    lappend barred "$name ($master)"
  }
  dict incr listed "$master $origin"
}

# Write the list
set file [open $::env(CELLS_OUT) w]
puts $file "# master origin count"
foreach key [lsort [dict keys $listed]] {
  puts $file "$key [dict get $listed $key]"
  puts "eco1_cells: $key [dict get $listed $key]"
}
close $file
if {[llength $barred] > 0} {
  stop "the stage placed [llength $barred] cells of DONT_USE_CELLS: [lrange $barred 0 9]"
}
puts "eco1_cells: no barred cell added by the stage"
