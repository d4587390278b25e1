# Metal-only ECO on the routed release 1.2 layout

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_0_base.odb 5_0_base.sdc
set ::eco_dir [file dirname [info script]]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set prefix $::env(ECO_NAME)

# Note each start cell's master, place, orientation and status
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] \
    [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
puts "eco: [dict size $start_cells] cells in the start layout"

# Return the one driver of a net, checking its master's name
proc driver_of {net pattern} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend found $iterm }
  }
  if {[llength $found] != 1} {
    error "eco: net [$net getName] has [llength $found] drivers"
  }
  set inst [[lindex $found 0] getInst]
  if {![string match $pattern [[$inst getMaster] getName]]} {
    error "eco: [$inst getName] drives [$net getName] as a [[$inst getMaster] getName], not $pattern"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc find_cell {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "eco: no cell $name in the layout" }
  return $inst
}

# Find the nets of the change from the registers that they serve.
# ch_ready's next state is the inverse of an AO331 whose C input is one of
# the terms that hold the port, and the new term joins there.
set ready_flop [find_cell {u_core.u_ingest.ch_ready$_SDFF_PP0_}]
set ready_inverter [driver_of [pin_net $ready_flop D] INV*]
set ready_sum [driver_of [pin_net $ready_inverter A] AO331*]
set not_ready_net [pin_net $ready_sum C]

# port_in_message's next state comes through an inverter, whose input is
# the complement: 1 where the port is at a message boundary after this cycle
set message_flop [find_cell {u_core.u_ingest.port_in_message$_SDFFE_PP0P_}]
set message_inverter [driver_of [pin_net $message_flop D] INV*]
set boundary_net [pin_net $message_inverter A]

# remove_pending leaves its flop inverted, and one inverter beside the flop
# restores it before the long wire to the ingest
set pending_flop [find_cell {u_core.u_lookup.remove_pending$_SDFF_PP0_}]
set pending_net ""
foreach iterm [[pin_net $pending_flop QN] getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [string match INV* [[$inst getMaster] getName]]} {
    set pending_net [pin_net $inst Y]
  }
}
if {$pending_net eq ""} { error "eco: no inverter restores remove_pending" }
puts "eco: ch_ready term [$not_ready_net getName] at [$ready_sum getName]/C"
puts "eco: message boundary [$boundary_net getName], remove_pending [$pending_net getName]"

# New nets, and the old nets that the spares read
set nets [dict create \
  not_ready $not_ready_net \
  boundary $boundary_net \
  pending $pending_net \
  pending_far [odb::dbNet_create $block ${prefix}_remove_pending] \
  boundary_far [odb::dbNet_create $block ${prefix}_boundary] \
  not_ready_new [odb::dbNet_create $block ${prefix}_not_ready]]

# Spare mapping: cell, pin and the net that it takes
# Each input comes off its group's tie net, and the spares stay don't-touch. The buffers beside remove_pending
# and port_in_message drive the long wires, so that neither register's own
# path sees them. The AO22 beside the AO331 forms not_ready | (pending & boundary).
set mapping {
  spare_6_5_buf A  pending
  spare_6_5_buf Y  pending_far
  spare_5_1_buf A  boundary
  spare_5_1_buf Y  boundary_far
  spare_1_1_mux A1 pending_far
  spare_1_1_mux A2 boundary_far
  spare_1_1_mux B1 not_ready
  spare_1_1_mux B2 not_ready
  spare_1_1_mux Y  not_ready_new
}

# Route the touched nets again on M2 to M5 only, so that M6 and M7 keep
# their 1.2 wires and their reserved tracks
set routed_layers [list M2 $::env(ECO_TOP_LAYER)]
set_routing_layers -signal [join $routed_layers -]
global_route -start_incremental

# Connect the spares
set touched [dict create]
foreach {cell pin key} $mapping {
  set inst [find_cell $cell]
  regexp {^(spare_\d+_\d+)_} $cell -> group
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  $inst setDoNotTouch 0
  if {[$iterm isInputSignal]} {
    if {$old eq "NULL" || [$old getName] ne "${group}_tie"} {
      error "eco: $cell/$pin is not on ${group}_tie, so the spare is not free"
    }
    dict set touched [$old getName] $old
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch 1
  } elseif {$old ne "NULL"} {
    error "eco: $cell/$pin already drives [$old getName]"
  }
  set net [dict get $nets $key]
  $iterm connect $net
  $inst setDoNotTouch 1
  dict set touched [$net getName] $net
  puts "eco: $cell/$pin [expr {$old eq "NULL" ? "(open)" : [$old getName]}] -> [$net getName]"
}

# Move the AO331's C input to the new term
set iterm [$ready_sum findITerm C]
$iterm disconnect
$iterm connect [dict get $nets not_ready_new]
puts "eco: [$ready_sum getName]/C [$not_ready_net getName] -> [[dict get $nets not_ready_new] getName]"

# Check that every spare input left over stays tied
foreach {cell pin key} $mapping {
  set inst [find_cell $cell]
  regexp {^(spare_\d+_\d+)_} $cell -> group
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "eco: $cell/[[$iterm getMTerm] getName] is left open"
    }
  }
}

# Destroying a net's wire takes all of its old segments, on whatever layer
# they lie, so the touched nets were chosen with wires on M1 and M2 only
foreach name [lsort [dict keys $touched]] {
  set net [dict get $touched $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: routing [dict size $touched] nets: [lsort [dict keys $touched]]"
global_route -end_incremental
set_thread_count $::env(ECO_ROUTE_THREADS)
# The detailed router takes the layer range from the guides alone. Given a
# top layer of its own, it routes anew every net with wire above it.
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_function_drc.rpt -verbose 1
set_thread_count $::env(NUM_CORES)

# Count what changed against the start layout
set added 0
set moved 0
set resized 0
set names [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set names $name 1
  if {![dict exists $start_cells $name]} {
    incr added
    continue
  }
  lassign [dict get $start_cells $name] master x y orient
  if {[list $x $y] ne [$inst getLocation] || $orient ne [$inst getOrient]} { incr moved }
  if {$master ne [[$inst getMaster] getName]} { incr resized }
}
set removed 0
dict for {name entry} $start_cells {
  if {![dict exists $names $name]} { incr removed }
}

# Time on extracted wires, with the constraints sourced again as sign-off reads them
proc routed_slacks {} {
  set def $::env(OBJECTS_DIR)/eco_function.def
  set spef $::env(OBJECTS_DIR)/eco_function.spef
  set cuts {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT" && [$layer getResistance] > 0} {
      lappend cuts [$layer getName] [$layer getResistance]
    }
  }
  file delete $spef
  write_def $def
  exec env EXTRACT_DEF=$def EXTRACT_SPEF=$spef EXTRACT_CUTS=$cuts \
    openroad -no_splash -no_init -threads $::env(NUM_CORES) -exit \
    [file join $::eco_dir extract.tcl] >$::env(LOG_DIR)/5_eco_function_extract.log 2>@1
  set ::clock_tree_built 1
  source $::env(STE_FUNC_SDC)
  unset_case_analysis [get_ports scan_en]
  read_spef $spef
  set figures {}
  foreach corner {slow fast} {
    lappend figures setup_$corner [format %.1f [sta::worst_slack -max -corner $corner]]
    lappend figures hold_$corner [format %.1f [sta::worst_slack -min -corner $corner]]
  }
  lappend figures slew [sta::max_slew_violation_count]
  lappend figures capacitance [sta::max_capacitance_violation_count]
  return $figures
}
set figures [routed_slacks]
puts "eco: after routing $figures"

# Worst paths through every rewired pin, old paths included
set rewired {}
foreach {cell pin key} $mapping {
  lappend rewired [get_pins $cell/$pin]
}
lappend rewired [get_pins [$ready_sum getName]/C]
foreach corner {slow fast} {
  foreach {kind flag} {setup max hold min} {
    foreach pin $rewired {
      set path [lindex [find_timing_paths -path_delay $flag -through $pin -corner $corner] 0]
      if {$path eq ""} {
        error "eco: no $kind path through [get_full_name $pin] at the $corner corner"
      }
      puts [format "eco: %s %s through %s %.1f ps" $corner $kind [get_full_name $pin] [get_property $path slack]]
    }
    report_checks -path_delay $flag -through [get_pins [$ready_sum getName]/C] -corner $corner \
      -fields {slew cap fanout} -digits 1
  }
}

set report [open $::env(ECO_REPORT) w]
puts $report "cells_added $added"
puts $report "cells_removed $removed"
puts $report "cells_moved $moved"
puts $report "cells_resized $resized"
puts $report "nets_rerouted [dict size $touched]"
puts $report "figures $figures"
foreach {cell pin key} $mapping {
  puts $report "spare $cell $pin [[dict get $nets $key] getName]"
}
foreach name [lsort [dict keys $touched]] {
  puts $report "net $name"
}
close $report
puts "eco: cells added $added, removed $removed, moved $moved, resized $resized, nets rerouted [dict size $touched]"
if {$added || $removed || $moved || $resized} {
  error "eco: the cells changed, which a metal-only change may not do"
}

# The spare flops stay as they were, so the chains do too
file copy -force $::env(ECO_BASE_CHAINS) $::env(RESULTS_DIR)/scan_chains.txt
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
