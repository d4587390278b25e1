# Timing ECO on the routed layout

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
source [file join [file dirname [info script]] rules.tcl]
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Return the extracted slacks of both corners as a list of name value pairs
proc routed_slacks {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(OBJECTS_DIR)/eco.spef
  write_spef $spef
  read_spef $spef
  set figures {}
  foreach corner {slow fast} {
    lappend figures setup_$corner [format %.1f [sta::worst_slack -max -corner $corner]]
    lappend figures hold_$corner [format %.1f [sta::worst_slack -min -corner $corner]]
  }
  lappend figures tns [format %.1f [sta::total_negative_slack -max]]
  lappend figures slew [sta::max_slew_violation_count]
  lappend figures capacitance [sta::max_capacitance_violation_count]
  return $figures
}

# Time the routed layout on extracted wires
set before [routed_slacks]
puts "eco: before $before"
set hold_margin $::env(ECO_HOLD_MARGIN)
set needed 0
foreach {name value} $before {
  if {[string match setup_* $name] && $value < 0} { set needed 1 }
  if {[string match hold_* $name] && $value < $hold_margin} { set needed 1 }
  if {$name in {slew capacitance} && $value > 0} { set needed 1 }
}

if {$needed} {
  # Note each cell's master and place, to find the nets that the repair touches
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }

  # Repair slew, setup and hold on the extracted wires
  remove_fillers
  global_route -start_incremental
  repair_design -verbose
  repair_timing -setup -setup_margin 0 -skip_last_gasp -verbose
  set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_L]
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $hold_margin {*}$::env(HOLD_REPAIR_ARGS) -verbose
  set_dont_use $delay_cells
  detailed_placement
  check_placement -verbose

  # Take the wires off every net of a new, resized or moved cell
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $cells $name] && [dict get $cells $name] eq $now} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set touched [$net getName] $net
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $touched] nets routed again"

  # Route the touched nets and fill the rows again
  global_route -end_incremental
  set_thread_count $::env(ECO_ROUTE_THREADS)
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
  set_thread_count $::env(NUM_CORES)
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement

  set after [routed_slacks]
  puts "eco: after $after"
} else {
  puts "eco: nothing to repair"
}

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
