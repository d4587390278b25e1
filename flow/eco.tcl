# Timing ECO on the routed layout

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set ::eco_dir [file dirname [info script]]
source [file join $::eco_dir rules.tcl]
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Return the extracted slacks of both corners as a list of name value pairs
# OpenROAD extracts the wires from a DEF, as sign-off does. The router's own
# extraction gave 6% more wire capacitance and SRAM clock pins up to 6 ps
# earlier, so that hold at FF read up to 10 ps better than sign-off's.
proc routed_slacks {} {
  set def $::env(OBJECTS_DIR)/eco.def
  set spef $::env(OBJECTS_DIR)/eco.spef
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
    [file join $::eco_dir extract.tcl] >$::env(LOG_DIR)/5_4_eco_extract.log 2>@1
  read_spef $spef

  # Source the functional constraints again on the extracted wires, so that
  # the port delays count from the register nearest the routed tree's mean
  # clock arrival, as in sign-off. The pin chosen after the tree, which the
  # written constraints keep, was clocked about 6 ps later at FF on route-10.
  set ::clock_tree_built 1
  source $::env(STE_FUNC_SDC)
  unset_case_analysis [get_ports scan_en]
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

# Return 1 if extracted slacks or limits ask for a repair
proc repair_needed {figures} {
  foreach {name value} $figures {
    if {[string match setup_* $name] && $value < 0} { return 1 }
    if {[string match hold_* $name] && $value < $::env(ECO_HOLD_MARGIN)} { return 1 }
    if {$name in {slew capacitance} && $value > 0} { return 1 }
  }
  return 0
}

# Time the routed layout on extracted wires, and repair in up to three rounds
# A round's new wires move hold again, so its result is timed before the next.
set figures [routed_slacks]
puts "eco: before $figures"
set round 0
while {[repair_needed $figures] && $round < 3} {
  incr round

  # Note each cell's master and place, to find the nets that the repair touches
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }

  # Repair slew, setup and hold on the extracted wires
  # Hold repair takes the flow's arguments, which mend only the ends that
  # miss the margin, as after the tree. Without them it also padded ends that
  # met it narrowly: 2,044 buffers in the first 1.2 layout.
  remove_fillers
  global_route -start_incremental
  repair_design -verbose
  repair_timing -setup -setup_margin 0 -skip_last_gasp -verbose
  set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_L]
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$::env(HOLD_REPAIR_ARGS) -verbose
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
  puts "eco: round $round, [dict size $touched] nets routed again"

  # Route the touched nets and fill the rows again
  global_route -end_incremental
  set_thread_count $::env(ECO_ROUTE_THREADS)
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
  set_thread_count $::env(NUM_CORES)
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement

  set figures [routed_slacks]
  puts "eco: after round $round $figures"
}
if {$round == 0} {
  puts "eco: nothing to repair"
}

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
