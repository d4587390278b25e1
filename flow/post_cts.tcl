# Clock tree completion

set block [ord::get_db_block]
set ::sram_buffers 0

# Return the cells of the tree below a net: {leaf buffers} and {other buffers}
# A leaf buffer drives register clock pins, or the clock pins of gates.
proc tree_below {net} {
  set leaves {}
  set inner {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV)} $master_name]} {
        set output [[$inst findITerm Y] getNet]
        set drives_sinks 0
        foreach load [$output getITerms] {
          if {[$load isInputSignal] && ![regexp {^(BUF|INV|CKINV)} [[[$load getInst] getMaster] getName]]} {
            set drives_sinks 1
          }
        }
        if {$drives_sinks} {
          lappend leaves $inst
        } else {
          lappend inner $inst
        }
        lappend nets $output
      }
    }
  }
  return [list $leaves $inner]
}

# Give each SRAM a clock buffer of its own beside its clock pin, driven from
# two levels above the nearest leaf buffer, so that the SRAM is clocked one
# level above the registers. Each clock pin loads 25 fF, too much to hang on
# the tree's own nets.
set sram_buffer [[$block getDataBase] findMaster BUFx6f_ASAP7_75t_SL]
set dbu [$block getDbUnitsPerMicron]
foreach entry $::sram_clocks {
  lassign $entry name net_name
  set sram [$block findInst $name]
  set root [$block findNet $net_name]
  lassign [tree_below $root] leaves inner
  if {![llength $leaves]} {
    error "post_cts: no leaf buffer below $net_name for $name"
  }
  set pin [[$sram findITerm clk] getBBox]
  set best ""
  set best_distance -1
  foreach leaf $leaves {
    set box [$leaf getBBox]
    set distance [expr {abs([$box xCenter] - [$pin xCenter]) + abs([$box yCenter] - [$pin yCenter])}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }

  # Take the net that feeds the buffer driving the leaf, or the leaf's own
  # input where the leaf hangs from the root
  set source [[$best findITerm A] getNet]
  foreach iterm [$source getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
      set source [[[$iterm getInst] findITerm A] getNet]
    }
  }

  # Put the buffer just outside the SRAM's keep-out, level with the pin
  set x [$pin xCenter]
  set west [expr {[$pin xCenter] < [[$sram getBBox] xCenter]}]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= [$pin xCenter] && [$pin xCenter] <= [$box xMax]
        && [$box yMin] <= [$pin yCenter] && [$pin yCenter] <= [$box yMax]} {
      set x [expr {$west ? [$box xMin] - $dbu : [$box xMax] + $dbu}]
    }
  }
  set buffer [odb::dbInst_create $block $sram_buffer "clkbuf_sram_$::sram_buffers"]
  set net [odb::dbNet_create $block "clknet_sram_$::sram_buffers"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  [$sram findITerm clk] connect $net
  $buffer setLocation $x [$pin yCenter]
  $buffer setPlacementStatus PLACED
  incr ::sram_buffers
  puts "post_cts: $name clocked from [$source getName] through [$buffer getName]"
}
global_connect

# Order the chains again by the leaves of the tree, so that few scan links
# cross between leaves and need hold buffers
set ::scan_restitch 1
source [file join [file dirname [info script]] scan_stitch.tcl]

# Time against the built tree, with the port budgets at the mean arrival
set ::clock_tree_built 1
source $::env(STE_FUNC_SDC)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
