# Clock tree preparation

source [file join [file dirname [info script]] rules.tcl]

# Estimate clock wires as M5, where the tree's long wires run
set_wire_rc -clock -layer M5

# Take the SRAM clock pins out of the tree. The tree builder would put the
# SRAMs on a macro tree of their own, whose arrivals spread widely. They are
# hung one buffer level above the register leaves once the tree is built.
set block [ord::get_db_block]
set ::sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "cts: [$inst getName] has no clock"
  }
  lappend ::sram_clocks [list [$inst getName] [$net getName]]
  $iterm disconnect
}
puts "cts: [llength $::sram_clocks] SRAM clock pins held back from the tree"
