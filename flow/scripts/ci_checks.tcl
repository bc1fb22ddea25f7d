# Flow gates on a placed database

# Fails on an unconstrained endpoint, an illegal macro or an unconnected supply.
# Constraints that match nothing are caught by ci_checks.sh from this log.
set failures 0
proc gate {name ok detail} {
  global failures
  if {$ok} {
    puts "CI PASS $name: $detail"
  } else {
    incr failures
    puts "CI FAIL $name: $detail"
  }
}

# Read the slow corner and the database
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs [lsearch -all -inline -not [glob $lib_dir/asap7sc7p5t_*_{L,R,SL}VT_SS_nldm_*.lib*] *FAKE*]
if {[info exists ::env(CI_EXTRA_LIBS)]} {
  lappend libs {*}$::env(CI_EXTRA_LIBS)
}
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach lib [lsort $libs] {
  read_liberty $lib
}
read_db $::env(CI_ODB)
set block [ord::get_db_block]
puts "CI: $::env(CI_LEVEL), mode $::env(SIGNOFF_MODE), [$block getName] from $::env(CI_ODB)"

# Constraints
read_sdc $::env(CI_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# Unconstrained endpoints, unclocked registers, loops
set clean [check_setup -verbose]
gate constraints $clean "check_setup [expr {$clean ? {is clean} : {reports the items above}}]"

# Macros: placed and fixed, inside the core, on the grid, apart
set dbu [$block getDbUnitsPerMicron]
set grid [expr {int(round([[[ord::get_db] getTech] getManufacturingGrid]))}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
set bad {}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend bad "$name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend bad "$name outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend bad "$name off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] < $name} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMax] > [$other_box xMin] && [$box xMin] < [$other_box xMax] && [$box yMax] > [$other_box yMin] && [$box yMin] < [$other_box yMax]} {
      lappend bad "$name overlaps [$other getName]"
    }
  }
}
gate macros [expr {[llength $bad] == 0}] "[llength $macros] macros checked[expr {[llength $bad] ? ": [lrange $bad 0 9]" : ""}]"

# Legal placement, where the cells are legalized
set legalized [regexp {/3_5_|/3_place|/4_|/5_|/6_} $::env(CI_ODB)]
if {$legalized} {
  set legal [expr {![catch {check_placement -verbose} message]}]
  gate placement $legal "check_placement [expr {$legal ? {is clean} : $message}]"
} else {
  puts "CI NOTE placement: cells are not legalized at global placement, so check_placement runs on the detailed placement; macros were checked above"
}

# Supplies: every supply pin on its net, and each grid connected
global_connect
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
gate supplies [expr {[llength $open] == 0}] "[llength $open] supply pins without their net[expr {[llength $open] ? ": [lrange $open 0 9]" : ""}]"
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set options [expr {$legalized ? {} : {-floorplanning}}]
  set connected [expr {![catch {check_power_grid -net [$net getName] {*}$options}]}]
  gate grid $connected "check_power_grid [$net getName] $options"
}

puts "CI: $failures failures"
if {$failures > 0} {
  exit 1
}
