# Write a layout's frame: die and core area, and every port with its
# direction, signal type and pin shapes (layer and box in database units), in
# the database's port order, which is the order of the abstract's pins
#
#   PIN_FRAME_ODB=X.odb PIN_FRAME_OUT=X.txt openroad -no_init -no_splash -exit scripts/pin_frame.tcl
#
# Two layouts have the same frame when the two files are equal (cmp). The
# script stops on a missing database, a block without ports, or a signal port
# without a pin shape.

proc stop {message} {
  puts "pin_frame: FAIL $message"
  exit 1
}

foreach name {PIN_FRAME_ODB PIN_FRAME_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set odb_file $::env(PIN_FRAME_ODB)
if {![file readable $odb_file]} {
  stop "cannot read $odb_file"
}
set db [odb::dbDatabase_create]
if {[catch {odb::read_db $db $odb_file} result]} {
  stop "read_db $odb_file failed: $result"
}
set chip [$db getChip]
if {$chip eq "NULL"} {
  stop "$odb_file holds no chip"
}
set block [$chip getBlock]

set out [open $::env(PIN_FRAME_OUT) w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
set core [$block getCoreArea]
puts $out "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
set ports 0
set shapes_total 0
foreach bterm [$block getBTerms] {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes "[[$box getTechLayer] getName]:[$box xMin],[$box yMin],[$box xMax],[$box yMax]"
    }
  }
  set type [$bterm getSigType]
  if {[llength $shapes] == 0 && $type ni {POWER GROUND}} {
    close $out
    stop "port [$bterm getName] has no pin shape"
  }
  puts $out "[$bterm getName] [$bterm getIoType] $type [join $shapes { }]"
  incr ports
  incr shapes_total [llength $shapes]
}
close $out
if {$ports == 0} {
  stop "$odb_file has no ports"
}
puts "pin_frame: $ports ports, $shapes_total pin shapes, written to $::env(PIN_FRAME_OUT)"
