# Top clock tree set-up

source $::env(FLOW_SCRIPTS)/pre_cts.tcl

# Free the kept clock-unit cells for the tree builder
# The mark kept them through buffer removal in placement. The builder must
# reconnect the first delay stage to its tree, and the mark is set again after
# the tree is built.
set ::kept_clock_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend ::kept_clock_cells [$inst getName]
    $inst setDoNotTouch 0
  }
}

# Take the SRAM clock pins off the tree builder's macro tree
# The builder would put the twelve SRAMs and eight lanes on one macro tree and
# clock the SRAMs well ahead of their registers. Their pins are hung on the
# register tree of their own clock once it is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  foreach pin {wclk rclk} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "top_pre_cts: [$inst getName]/$pin is not connected"
    }
    lappend ::sram_clock_pins [list [$inst getName] $pin [$net getName]]
    $iterm disconnect
  }
}
puts "SRAM clock pins taken off the tree: [llength $::sram_clock_pins]"

# Build the trunks of the divided and core clocks by script, and leave the
# builder their register branches and the asynchronous clocks
source $::env(FLOW_SCRIPTS)/top_clock_tree.tcl
