# Clock tree completion

set block [ord::get_db_block]
set ::sram_buffers 0

# Return the cells of the tree below a net: {leaf buffers} and {other buffers}
# A leaf buffer drives register clock pins.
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
          if {[$load isInputSignal] && ![regexp {^(BUF|INV|CKINV|ICG)} [[[$load getInst] getMaster] getName]]} {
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

# Give each SRAM a clock buffer of its own beside a cell of the tree, whose
# input net it shares. The tree's net then gets only a short stub, and the
# SRAM buffer drives the long wire and the 25 fF clock pin on a net of its own.
# The buffer starts beside the buffer that drives the SRAM's nearest leaf, one
# level above the registers, and moves a level at a time, never back to a
# level that it left, until the SRAM's clock arrives up to 40 ps before the
# registers' mean arrival. The placement estimate gave routed SRAM clocks up
# to 25 ps earlier than it, so the aim is 20 ps and the skew limit keeps room.
set sram_buffer [[$block getDataBase] findMaster BUFx12_ASAP7_75t_SL]
set dbu [$block getDbUnitsPerMicron]
set sram_levels [dict create]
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

  # List the tree cells from the leaf up to a clock gate or the root, and no
  # further than 50 um from the SRAM's clock pin. A longer SRAM clock wire was
  # estimated far slower than it routed, so that a buffer hung near the root
  # gave the SRAM its clock 150 ps early with a slew of 212 ps.
  set anchors [list $best]
  set cell $best
  set reach 50
  while {1} {
    set driver ""
    foreach iterm [[[$cell findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    set box [$driver getBBox]
    set distance [expr {abs([$box xCenter] - [$pin xCenter]) + abs([$box yCenter] - [$pin yCenter])}]

    # An SRAM with no tree cell above its leaf within reach, such as the
    # table's data SRAMs with no registers beside them, reaches up to 160 um
    # and gets a second buffer beside its clock pin for the long wire. On
    # their nearest leaf alone they were clocked up to 86 ps after the
    # registers (route-09).
    if {$distance > $reach * $dbu && [llength $anchors] == 1 && $reach == 50} {
      set reach 160
    }
    if {$distance > $reach * $dbu} break
    lappend anchors $driver
    set cell $driver
  }

  set buffer [odb::dbInst_create $block $sram_buffer "clkbuf_sram_$::sram_buffers"]
  set net [odb::dbNet_create $block "clknet_sram_$::sram_buffers"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $buffer setPlacementStatus PLACED
  if {$reach > 50} {
    set repeater [odb::dbInst_create $block $sram_buffer "clkbuf_sram_$::sram_buffers\_near"]
    set near_net [odb::dbNet_create $block "clknet_sram_$::sram_buffers\_near"]
    $near_net setSigType CLOCK
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $near_net
    [$sram findITerm clk] connect $near_net
    $repeater setLocation [$pin xCenter] [$pin yCenter]
    $repeater setPlacementStatus PLACED
  } else {
    [$sram findITerm clk] connect $net
  }
  set level [expr {min(1, [llength $anchors] - 1)}]
  dict set sram_levels $name [list $buffer $anchors $level [list $level]]
  incr ::sram_buffers
}

# Hang a buffer on the input net of the anchor cell of its level
proc hang_sram_buffer {buffer anchor} {
  set iterm [$buffer findITerm A]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect [[$anchor findITerm A] getNet]
  $buffer setLocation {*}[$anchor getLocation]
}

# Return the mean late arrival of the clk register clock pins
proc register_mean_arrival {} {
  set sum 0.0
  set count 0
  foreach pin [get_pins -quiet -of_objects [all_registers -clock clk -cells] -filter "is_register_clock == 1"] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e9} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

set_propagated_clock [all_clocks]

set sram_early [dict create]
for {set round 0} {$round < 6} {incr round} {
  dict for {name entry} $sram_levels {
    lassign $entry buffer anchors level
    hang_sram_buffer $buffer [lindex $anchors $level]
  }
  estimate_parasitics -placement
  set mean [register_mean_arrival]
  set moved 0
  dict for {name entry} $sram_levels {
    lassign $entry buffer anchors level tried
    set early [expr {$mean - [get_property [get_pins $name/clk] arrival_max_rise]}]
    dict set sram_early $name $level $early
    set next $level
    if {$early < 0 && $level < [llength $anchors] - 1} {
      set next [expr {$level + 1}]
    } elseif {$early > 40 && $level > 0} {
      set next [expr {$level - 1}]
    }
    if {$next != $level && $next ni $tried} {
      set level $next
      lappend tried $level
      incr moved
    }
    dict set sram_levels $name [list $buffer $anchors $level $tried]
  }
  puts "post_cts: round $round, register mean arrival [format %.1f $mean] ps, $moved SRAM buffers moved"
  if {!$moved} break
}

# Keep each SRAM at the level tried that came nearest 20 ps early
dict for {name entry} $sram_levels {
  lassign $entry buffer anchors level tried
  set best_level $level
  set best_error 1e9
  dict for {tried_level early} [dict get $sram_early $name] {
    if {abs($early - 20) < $best_error} {
      set best_level $tried_level
      set best_error [expr {abs($early - 20)}]
    }
  }
  dict set sram_levels $name [list $buffer $anchors $best_level $tried]
}
dict for {name entry} $sram_levels {
  lassign $entry buffer anchors level
  hang_sram_buffer $buffer [lindex $anchors $level]
}
estimate_parasitics -placement
set mean [register_mean_arrival]
dict for {name entry} $sram_levels {
  lassign $entry buffer anchors level
  set anchor [lindex $anchors $level]
  set early [expr {$mean - [get_property [get_pins $name/clk] arrival_max_rise]}]
  puts "post_cts: $name clocked [format %.1f $early] ps early, $level levels above the leaf, beside [$anchor getName]"
}
global_connect

# Order the chains again by the leaves of the tree, so that few scan links
# cross between leaves and need hold buffers
set ::scan_restitch 1
source [file join [file dirname [info script]] scan_stitch.tcl]

# Give each scan output a port buffer of its own, held against removal, since
# the chain's last flop also drives logic and the port would otherwise meet it
# directly
set port_buffer [[$block getDataBase] findMaster BUFx2_ASAP7_75t_L]
set core [$block getCoreArea]
for {set chain 0} {$chain < 17} {incr chain} {
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set net [$bterm getNet]
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]
        && [llength [$net getITerms]] == 1} {
      set buffered 1
    }
  }
  if {$buffered} continue
  set buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_$chain"]
  set port_net [odb::dbNet_create $block "scan_out_port_$chain"]
  $bterm disconnect
  $bterm connect $port_net
  [$buffer findITerm Y] connect $port_net
  [$buffer findITerm A] connect $net
  set place [$bterm getBBox]
  $buffer setLocation [$place xMin] [expr {max([$place yMin], [$core yMin])}]
  $buffer setPlacementStatus PLACED
  set_dont_touch [get_cells "scan_out_buffer_$chain"]
}
global_connect
puts "post_cts: scan outputs buffered"

# Time against the built tree, with the port budgets at the mean arrival
set ::clock_tree_built 1
source $::env(STE_FUNC_SDC)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# Repair hold with the kit's delay cells, which the don't-use list bars
# everywhere else, so that setup repair never takes them. At FF one HB4xp67
# gives about the delay of two BUFx4 for the area of one. Hold is repaired
# first and again after setup repair, since setup repair's own hold step adds
# plain buffers where it finds hold misses.
proc repair_hold_with_delay_cells {} {
  set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_L]
  set hold_args [expr {[info exists ::env(HOLD_REPAIR_ARGS)] ? $::env(HOLD_REPAIR_ARGS) : ""}]
  unset_dont_use $delay_cells
  repair_timing_helper -hold {*}$hold_args
  set_dont_use $delay_cells
}
repair_hold_with_delay_cells
repair_timing_helper -setup
repair_hold_with_delay_cells
detailed_placement
check_placement -verbose
