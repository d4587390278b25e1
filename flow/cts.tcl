# Clock tree preparation

source [file join [file dirname [info script]] rules.tcl]

# Estimate clock wires as M5, where the tree's long wires run
set_wire_rc -clock -layer M5

# Return the clock gate that drives a net and nothing but macro clock pins
proc macro_clock_gate {net} {
  set gate ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
      if {$cell ne "" && [get_property $cell is_clock_gate]} {
        set gate $inst
      }
    } elseif {![[$inst getMaster] isBlock]} {
      return ""
    }
  }
  return $gate
}

# Take the SRAM clocks out of the tree. The tree builder would put the SRAMs
# on a macro tree of their own, whose arrivals spread widely. An SRAM behind a
# clock gate of its own keeps the gate, and the gate's clock pin is held back
# instead. After the tree, each SRAM, or its gate, is hung one buffer level
# above the register leaves.
set block [ord::get_db_block]
set ::sram_clocks {}
set gates 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "cts: [$inst getName] has no clock"
  }
  set gate [macro_clock_gate $net]
  if {$gate ne ""} {
    set iterm [$gate findITerm CLK]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "cts: the clock gate [$gate getName] of [$inst getName] has no clock"
    }
    incr gates
  }
  lappend ::sram_clocks [list [$inst getName] [$net getName] [expr {$gate eq "" ? "" : [$gate getName]}]]
  $iterm disconnect
}
puts "cts: [llength $::sram_clocks] SRAM clocks held back from the tree, $gates of them behind a clock gate"
