# Port buffers ahead of global placement

source [file join [file dirname [info script]] rules.tcl]

set block [ord::get_db_block]

# Buffer every data port once, clocks and scan ports left out
# The stock step ran later in timing-driven placement, whose repair then took
# the buffers off seven inputs again. Each buffer is kept with dont_touch
# through repair, the clock tree and the ECO.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
# The stock step applies the don't-use list only after this hook, and without
# it the buffers came out as delay cells too weak for the record outputs.
set_dont_use $::env(DONT_USE_CELLS)
buffer_ports -inputs -outputs

# Return 1 if a net is driven by a tie cell, directly or through buffers
proc tied {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[string match TIE* [$master getName]]} {
      return 1
    }
    if {[string match BUF* [$master getName]]} {
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          return [tied [$input getNet]]
        }
      }
    }
  }
  return 0
}

set clock_ports {clk ring_clk}
set kept 0
set unbuffered {}
set stage_buffers [dict create 1 {} 2 {}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {$name in $clock_ports || [string match scan_* $name]} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set buffer ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![dict exists $before [$inst getName]] && [[$inst getMaster] getType] eq "CORE"} {
      set buffer $inst
    }
  }
  if {$buffer eq ""} {
    if {[llength [$net getITerms]] == 0 || [tied $net]} {
      lappend unbuffered $name
      continue
    }
    error "port_buffers: $name has no buffer"
  }
  $buffer setDoNotTouch 1
  incr kept

  # Keep the record bus's port buffers with their stage, away from the SRAM
  # columns that lie under the record pins
  if {[string match rec_in_* $name]} {
    dict lappend stage_buffers 1 $buffer
  } elseif {[string match rec_out_* $name]} {
    dict lappend stage_buffers 2 $buffer
  }
}

foreach stage {1 2} {
  set group [$block findGroup record_stage$stage]
  if {$group eq "NULL"} {
    error "port_buffers: no group record_stage$stage"
  }
  foreach inst [dict get $stage_buffers $stage] {
    $group addInst $inst
  }
  puts "port_buffers: [llength [dict get $stage_buffers $stage]] record port buffers join stage $stage"
}
puts "port_buffers: $kept port buffers kept with dont_touch; [llength $unbuffered] ports unconnected or tied, left without: $unbuffered"
