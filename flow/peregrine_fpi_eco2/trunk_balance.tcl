# Lane trunk balance on release 1.4's routed top

source $::env(SCRIPTS_DIR)/util.tcl

foreach name {BALANCE_ODB BALANCE_CELLS BALANCE_THRESHOLD} {
  if {![env_var_exists_and_non_empty $name]} {
    error "BALANCE: $name is not set"
  }
}
log_cmd read_db $::env(BALANCE_ODB)
set db [ord::get_db]
set block [ord::get_db_block]

# Pin shapes of a master, to check that a swap keeps every wire in place
proc master_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [list [$master getWidth] [$master getHeight] [lsort $shapes]]
}

# Swap each named trunk buffer to the slower threshold of the same size
# The new top's core and half trunks reach lanes 4 to 7 about 25 ps later
# than lanes 0 to 3, over longer routed wires on the east side, which puts
# shift mode's skew at lane flops over its limit. The west half and pair
# buffers take the threshold that makes up the difference; the footprint
# and pins stay, so no wire is touched.
set swapped 0
foreach name $::env(BALANCE_CELLS) {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "BALANCE: no instance $name"
  }
  set old [$inst getMaster]
  if {![regexp {^(.*)_ASAP7_75t_[A-Z]+$} [$old getName] -> base]} {
    error "BALANCE: $name is a [$old getName], not a kit cell"
  }
  set new_name ${base}_ASAP7_75t_$::env(BALANCE_THRESHOLD)
  set new [$db findMaster $new_name]
  if {$new eq "NULL"} {
    error "BALANCE: no master $new_name"
  }
  if {[master_shapes $old] ne [master_shapes $new]} {
    error "BALANCE: $new_name has other pins or outline than [$old getName]"
  }
  $inst swapMaster $new
  puts "BALANCE: $name [$old getName] to $new_name"
  incr swapped
}
puts "BALANCE: $swapped trunk buffers swapped"

log_cmd write_db $::env(RESULTS_DIR)/6_1_fill.odb
