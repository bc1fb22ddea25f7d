# Slack of unchanged endpoints behind the ECO's shared nets

# Each database, mode and corner is timed in a session of its own, because
# with both corners loaded the divided clocks take the slow corner's latency
# at the fast one too.
proc stop {message} {
  puts "eco1_compare: FAIL $message"
  exit 1
}

foreach name {COMPARE_ODB COMPARE_CORNER COMPARE_LIBS COMPARE_SDC COMPARE_NETS COMPARE_EXCLUDE COMPARE_OUT SIGNOFF_MODE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
foreach name {COMPARE_ODB COMPARE_SDC COMPARE_NETS COMPARE_EXCLUDE} {
  if {![file readable $::env($name)]} {
    stop "$name names no readable file: $::env($name)"
  }
}
set corner $::env(COMPARE_CORNER)
set_thread_count 1

# Read the corner's libraries, the database and the constraints
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach lib $::env(COMPARE_LIBS) {
  if {![file readable $lib]} {
    stop "no library $lib"
  }
  read_liberty $lib
}
read_db $::env(COMPARE_ODB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(COMPARE_SDC)

# Placement estimate before routing, the extraction after it
if {[info exists ::env(COMPARE_SPEF)] && $::env(COMPARE_SPEF) ne ""} {
  if {![file readable $::env(COMPARE_SPEF)]} {
    stop "no SPEF $::env(COMPARE_SPEF)"
  }
  read_spef $::env(COMPARE_SPEF)
  set parasitics spef
} else {
  estimate_parasitics -placement
  set parasitics placement
}

proc read_lines {path} {
  set file [open $path]
  set lines [split [string trim [read $file]] "\n"]
  close $file
  return $lines
}

# Find the drivers of the shared nets
set block [ord::get_db_block]
set drivers {}
set missing {}
foreach name [read_lines $::env(COMPARE_NETS)] {
  if {$name eq ""} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    lappend missing $name
    continue
  }
  set found 0
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set pin [sta::find_pin "[[$term getInst] getName]/[[$term getMTerm] getName]"]
      if {$pin eq "" || $pin eq "NULL"} {
        stop "no timing pin for the driver of $name"
      }
      lappend drivers $pin
      incr found
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend drivers [sta::find_pin [$bterm getName]]
      incr found
    }
  }
  if {$found != 1} {
    stop "net $name has $found drivers"
  }
}
if {[llength $missing] > 0} {
  stop "[llength $missing] shared nets are not in the database: [lrange $missing 0 4]"
}

# Time every endpoint in their fan-out except the changed registers
set exclude {}
foreach name [read_lines $::env(COMPARE_EXCLUDE)] {
  dict set exclude $name 1
}
set endpoints [get_fanout -from $drivers -endpoints_only -flat]
set file [open $::env(COMPARE_OUT) w]
puts $file "# $::env(COMPARE_ODB) $::env(SIGNOFF_MODE) $corner $parasitics"
set count 0
foreach pin $endpoints {
  set name [get_full_name $pin]
  if {[dict exists $exclude $name]} {
    continue
  }
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  puts $file "$name $setup $hold"
  incr count
}
close $file
puts "eco1_compare: [llength $drivers] drivers, $count endpoints, $::env(SIGNOFF_MODE) at $corner with $parasitics parasitics"
