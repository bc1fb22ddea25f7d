# Placement dump for the layout picture

# Writes one line for each placed instance: its group, the first of
# PICTURE_GROUPS that prefixes its name, or "other", then its box in microns.
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(PICTURE_CSV) w]
set die [$block getDieArea]
puts $out "die,[expr {[$die xMin] / double($dbu)}],[expr {[$die yMin] / double($dbu)}],[expr {[$die xMax] / double($dbu)}],[expr {[$die yMax] / double($dbu)}]"
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master getType] eq "BLOCK"} {
    set group macro
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP}} {
    continue
  } else {
    set group other
    foreach prefix $::env(PICTURE_GROUPS) {
      if {[string match ${prefix}* $name]} {
        set group $prefix
        break
      }
    }
  }
  set box [$inst getBBox]
  puts $out "$group,[expr {[$box xMin] / double($dbu)}],[expr {[$box yMin] / double($dbu)}],[expr {[$box xMax] / double($dbu)}],[expr {[$box yMax] / double($dbu)}]"
}
close $out
puts "Placement dump: $::env(PICTURE_CSV)"
