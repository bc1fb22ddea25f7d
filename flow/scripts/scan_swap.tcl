# Scan flop swap

# OpenROAD's scan_replace crashes on this platform, so the swap is made in the
# database. Each DFFHQN becomes the SDFH of the same drive and threshold, with
# SE on scan_en. Until the chains are stitched, SI is tied back to the flop's
# own QN, which loads QN as a chain link will. The flops of SCAN_EXCLUDE
# (synchronizer stages, and at the top the divider flops) stay plain, since
# they never join a chain.
set block [ord::get_db_block]
set db [ord::get_db]

set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} {
  error "scan_swap: the design has no scan_en port"
}
set enable_net [$enable_port getNet]

# Collect the flops to swap
set swaps {}
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  set excluded 0
  foreach pattern $::env(SCAN_EXCLUDE) {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded} {
    incr kept
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "scan_swap: no SDFHx${drive}_ASAP7_75t_$vt for $name"
  }
  lappend swaps [list $inst $scan_master]
}

# Replace each flop, keeping its name and nets
foreach swap $swaps {
  lassign $swap inst scan_master
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach pin {D CLK QN} {
    set net [dict get $nets $pin]
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $enable_net
  set qn_net [dict get $nets QN]
  if {$qn_net ne "NULL"} {
    [$scan_flop findITerm SI] connect $qn_net
  } else {
    [$scan_flop findITerm SI] connect [[$scan_flop findITerm D] getNet]
  }
}

puts "Scan swap: [llength $swaps] flops now SDFH, $kept flops of SCAN_EXCLUDE kept plain"
