# Functional ECO on the routed release 1.0 layout

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_0_base.odb 5_0_base.sdc
source [file join [file dirname [info script]] rules.tcl]
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
source $::env(ECO_CONE_TCL)
set prefix $::env(ECO_NAME)

# Note each start cell's master, place and status
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
}
set start_count [dict size $start_cells]
puts "eco: $start_count cells in the start layout"

# Keep the fillers' places, to put back every one that still fits
proc is_filler {master_name} {
  return [regexp {^(FILLER|DECAP)} $master_name]
}
set start_fillers {}
foreach inst [$block getInsts] {
  if {[is_filler [[$inst getMaster] getName]]} {
    lappend start_fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers
global_route -start_incremental

# Return the layout net that a start of the cone stands for
proc start_net {start} {
  global block prefix
  lassign $start kind name pin
  switch $kind {
    R {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { error "eco: start register $name is not in the layout" }
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block ${prefix}_[string map {\\ "" [ _ ] _ . _ $ _} $name]_$pin]
        $iterm connect $net
      }
      return $net
    }
    P {
      # An input port that drives its port buffer alone is read behind it
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} { error "eco: port $name is not in the layout" }
      set net [$bterm getNet]
      set loads [$net getITerms]
      if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[string match BUF* [[$buffer getMaster] getName]]} {
          return [[$buffer findITerm Y] getNet]
        }
      }
      return $net
    }
    C {
      return [tie_net $name]
    }
  }
  error "eco: start of unknown kind $start"
}

# Each constant gets a tie cell of its own beside its first load
set ties [dict create]
proc tie_net {value} {
  global block db prefix ties
  if {[dict exists $ties $value]} { return [dict get $ties $value] }
  set master [$db findMaster [expr {$value ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]]
  set inst [odb::dbInst_create $block $master ${prefix}_tie$value]
  set net [odb::dbNet_create $block ${prefix}_tie${value}_net]
  [$inst findITerm [expr {$value ? "H" : "L"}]] connect $net
  dict set ties $value $net
  return $net
}

# Map each net of the patched netlist to a layout net
set net_map [dict create]
set net_count 0
proc layout_net {name} {
  global block net_map net_count prefix eco_starts_dict eco_reused_dict
  if {[dict exists $net_map $name]} { return [dict get $net_map $name] }
  if {[dict exists $eco_starts_dict $name]} {
    set net [start_net [dict get $eco_starts_dict $name]]
  } elseif {[dict exists $eco_reused_dict $name]} {
    set old [dict get $eco_reused_dict $name]
    set net [$block findNet $old]
    if {$net eq "NULL"} { error "eco: reused net $old is not in the layout" }
  } else {
    incr net_count
    set net [odb::dbNet_create $block ${prefix}_n$net_count]
  }
  dict set net_map $name $net
  return $net
}
set eco_starts_dict [dict create {*}$eco_starts]
set eco_reused_dict [dict create {*}$eco_reused]

# Create the added flops as the scan flops of the 1.0 swap, under their names
set new_insts {}
set scan_en_net [[$block findBTerm scan_en] getNet]
set new_flops {}
foreach flop $eco_flops {
  lassign $flop name master_name pins
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    error "eco: added flop $name is a $master_name, which has no scan twin here"
  }
  set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net} $pins {
    if {$pin eq "CLK"} continue
    [$inst findITerm $pin] connect [layout_net $net]
  }
  lappend new_insts $inst
  lappend new_flops $inst
}

# Create the gates of the cone under new names
set gate_count 0
foreach gate $eco_gates {
  lassign $gate name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "eco: no master $master_name" }
  incr gate_count
  set inst [odb::dbInst_create $block $master ${prefix}_g$gate_count]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect [layout_net $net]
  }
  lappend new_insts $inst
}

# Move each changed end to its new driver, keeping its old net for the sweep
set old_nets {}
set moved_ends 0
foreach endpoint $eco_endpoints {
  lassign $endpoint kind name pin net
  if {$kind eq "O"} {
    set bterm [$block findBTerm $name]
    error "eco: output port $name changes, which this script does not handle"
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "eco: end $name is not in the layout" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: end $name has no pin $pin" }
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [layout_net $net]
  if {$old ne "NULL"} { lappend old_nets [$old getName] }
  incr moved_ends
}
puts "eco: $gate_count gates and [llength $new_flops] flops created, $moved_ends ends moved, $net_count nets created"

# Sweep the gates that drive nothing any more, back from the old nets
proc is_sweepable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isDoNotTouch]} { return 0 }
  return [regexp {^(AND|OR|NAND|NOR|XOR|XNOR|INV|CKINV|BUF|HB|AO|OA|MAJ|FA|HA|TIE)} [$master getName]]
}
set removed {}
set queue $old_nets
while {[llength $queue]} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads || $driver eq "" || ![is_sweepable $driver]} continue
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if {$input ne "NULL" && [$iterm isInputSignal] && [$input getSigType] ni {POWER GROUND}} {
      lappend queue [$input getName]
    }
  }
  lappend removed [$driver getName]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
}
puts "eco: [llength $removed] gates removed"

# A flop copies another where its data input comes from a flop, straight or
# through one gate whose other inputs are distribution nets such as a reset
proc flop_nets {inst} {
  set d_net [[$inst findITerm D] getNet]
  set q_net [[$inst findITerm QN] getNet]
  set driver ""
  foreach iterm [$d_net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  set sources {}
  if {$driver ne "" && [regexp {^(DFF|SDF)} [[$driver getMaster] getName]]} {
    set sources [list $driver]
  } elseif {$driver ne ""} {
    foreach iterm [$driver getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [is_wide $net]} continue
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { lappend sources [$other getInst] }
      }
    }
  }
  if {[llength $sources] == 1 && [regexp {^(DFF|SDF)} [[[lindex $sources 0] getMaster] getName]]} {
    return [list [list $q_net]]
  }
  return [list [list $d_net] [list $q_net]]
}

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# Return {placed x y}, {anchored x y} or {floating x y} for the cell of a pin:
# a start cell, a new cell whose guess rests on start cells, or another
proc pin_point {iterm} {
  set inst [$iterm getInst]
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    if {![info exists ::guess($inst)]} { return {} }
    return [list [expr {$::anchored($inst) ? "anchored" : "floating"}] {*}$::guess($inst)]
  }
  return [list placed {*}[$inst getLocation]]
}

# Return the pins that a net reaches, through buffers and inverters
proc tree_fanout {net depth} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {$depth > 0 && [regexp {^(BUF|INV)} $master]} {
      set output [[[$iterm getInst] findITerm Y] getNet]
      if {$output ne "NULL"} {
        incr count [tree_fanout $output [expr {$depth - 1}]]
        continue
      }
    }
    incr count
  }
  return $count
}

# Return 1 for a net of a distribution tree, such as a reset's, counted from
# the root of the buffers and inverters that it belongs to
proc is_wide {net} {
  set root $net
  for {set level 0} {$level < 6} {incr level} {
    set driver ""
    foreach iterm [$root getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} break
    set input [[$driver findITerm A] getNet]
    if {$input eq "NULL"} break
    set root $input
  }
  return [expr {[tree_fanout $root 6] > 8}]
}

# Collect the driver of each input net and every load of each output net.
# A net that reaches many pins, or a buffer or inverter that drives several,
# distributes a signal such as a reset, and counts only where nothing else does.
proc collect_points {inst nets use_wide} {
  global scan_en_net
  set points [dict create placed {} anchored {} floating {}]
  set wide [dict create placed {} anchored {} floating {}]
  foreach net $nets {
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[$net getName] eq [$scan_en_net getName]} continue

    set drives 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getInst] eq $inst} { set drives 1 }
    }
    set target points
    if {[is_wide $net]} {
      set target wide
    }
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} continue
      if {$drives == [$other isOutputSignal]} continue
      set point [pin_point $other]
      if {[llength $point]} {
        dict lappend $target [lindex $point 0] [lrange $point 1 2]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      dict lappend $target placed [list [$box xMin] [$box yMin]]
    }
  }
  foreach kind {placed anchored floating} {
    if {[llength [dict get $points $kind]]} { return [list $kind [dict get $points $kind]] }
  }
  if {$use_wide} {
    foreach kind {placed anchored floating} {
      if {[llength [dict get $wide $kind]]} { return [list $kind [dict get $wide $kind]] }
    }
  }
  return {}
}

# Place each new cell at the median of its drivers and loads, several passes
# so that new cells that meet only new cells follow them. Start cells come
# first, then new cells placed beside start cells. Distribution nets count
# only from the fifth pass, for cells that have found no other neighbour. A flop goes beside the
# logic that drives it, unless that logic has no anchor or the flop only
# copies another flop, a stage of a long path; it then goes beside its loads.
foreach pass {1 2 3 4 5 6 7 8} {
  foreach inst $new_insts {
    if {$inst in $new_flops} {
      set sides [flop_nets $inst]
    } else {
      set nets {}
      foreach iterm [$inst getITerms] {
        lappend nets [$iterm getNet]
      }
      set sides [list $nets]
    }
    set found {}
    foreach nets $sides {
      set found [collect_points $inst $nets [expr {$pass > 4}]]
      if {[llength $found] && [lindex $found 0] ne "floating"} break
    }
    if {[llength $found]} {
      lassign $found kind chosen
      set ::guess($inst) [list [median [lmap point $chosen {lindex $point 0}]] \
                               [median [lmap point $chosen {lindex $point 1}]]]
      set ::anchored($inst) [expr {$kind ne "floating"}]
    }
  }
}
foreach inst $new_insts {
  if {![info exists ::guess($inst)]} { error "eco: no place found for [$inst getName]" }
  $inst setLocation {*}$::guess($inst)
  $inst setPlacementStatus PLACED
}
foreach value [dict keys $ties] {
  set inst [$block findInst ${prefix}_tie$value]
  set net [dict get $ties $value]
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $inst setLocation {*}[[$iterm getInst] getLocation]
      break
    }
  }
  $inst setPlacementStatus PLACED
  lappend new_insts $inst
}

# Put back any start cell that a repair shifted, since repairs legalize
# their buffers by moving neighbours a site or two
proc restore_start_places {} {
  global block start_cells
  set count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} continue
    set place [lrange [dict get $start_cells $name] 1 2]
    if {[$inst getLocation] ne $place} {
      $inst setLocation {*}$place
      incr count
    }
  }
  return $count
}

# Lock the start cells, legalize the new ones into free sites, unlock
proc lock_start_cells {lock} {
  global block start_cells
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} continue
    set status [lindex [dict get $start_cells $name] 3]
    if {$status in {FIRM PLACED}} {
      $inst setPlacementStatus [expr {$lock ? "LOCKED" : $status}]
    }
  }
}
lock_start_cells 1
detailed_placement
lock_start_cells 0
check_placement -verbose
foreach inst $new_flops {
  puts "eco: [$inst getName] placed at [$inst getLocation], aimed at $::guess($inst)"
}

# Give each added flop the nearest leaf of the ungated core clock, whose
# buffers drive register clock pins, and link it into that leaf's chain
proc leaf_nets {root} {
  set leaves {}
  set nets [list $root]
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master_name [[[$iterm getInst] getMaster] getName]
      if {[regexp {^BUF} $master_name]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      } elseif {[regexp {^SDF} $master_name]} {
        incr sinks
      }
    }
    if {$sinks} { lappend leaves $net }
  }
  return $leaves
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}
set leaves {}
foreach net [leaf_nets [[$block findBTerm clk] getNet]] {
  set driver [net_driver $net]
  if {$driver eq ""} continue
  lappend leaves [list $net {*}[$driver getLocation]]
}
puts "eco: [llength $leaves] leaves of the ungated clk tree"

# Read the chains of the start layout
set chains [dict create]
set chain_of [dict create]
set chain_file [open $::env(ECO_BASE_CHAINS)]
while {[gets $chain_file line] >= 0} {
  set words [split [string trim $line] " "]
  set index [lindex $words 0]
  set members [lrange $words 1 end]
  dict set chains $index $members
  foreach member $members { dict set chain_of $member $index }
}
close $chain_file

set attached {}
foreach flop $new_flops {
  lassign [$flop getLocation] x y
  set best ""
  set best_distance -1
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  [$flop findITerm CLK] connect $best

  # Link it after the nearest chained flop on the same leaf
  set after ""
  set after_distance -1
  foreach iterm [$best getITerms] {
    set other [$iterm getInst]
    if {$other eq $flop || ![dict exists $chain_of [$other getName]]} continue
    lassign [$other getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$after_distance < 0 || $distance < $after_distance} {
      set after $other
      set after_distance $distance
    }
  }
  if {$after eq ""} { error "eco: no chained flop on the leaf of [$flop getName]" }
  set index [dict get $chain_of [$after getName]]
  set members [dict get $chains $index]
  set position [lsearch -exact $members [$after getName]]
  [$flop findITerm SE] connect [[$after findITerm SE] getNet]
  if {$position == [llength $members] - 1} {
    error "eco: [$after getName] ends chain $index; linking after a chain's end is not handled"
  }
  set next [$block findInst [lindex $members [expr {$position + 1}]]]
  set link [[$next findITerm SI] getNet]
  [$next findITerm SI] disconnect
  [$flop findITerm SI] connect $link
  [$next findITerm SI] connect [[$flop findITerm QN] getNet]
  dict set chains $index [linsert $members [expr {$position + 1}] [$flop getName]]
  dict set chain_of [$flop getName] $index
  lappend attached "[$flop getName] leaf [$best getName] chain $index after [$after getName]"
}
foreach line $attached { puts "eco: $line" }

set chain_out [open $::env(RESULTS_DIR)/scan_chains.txt w]
dict for {index members} $chains {
  puts $chain_out [join [concat [list $index] $members] " "]
}
close $chain_out

# Wire every net that the ECO touched again
proc touched_nets {} {
  global block start_cells
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $start_cells $name] && [lrange [dict get $start_cells $name] 0 2] eq $now} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set touched [$net getName] $net
    }
  }
  return $touched
}
proc route_touched {touched} {
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  set_thread_count $::env(ECO_ROUTE_THREADS)
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_function_drc.rpt -verbose 1
  set_thread_count $::env(NUM_CORES)
}
set touched [touched_nets]
foreach name $old_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} { dict set touched $name $net }
}
puts "eco: routing [dict size $touched] nets"
route_touched $touched
set rerouted [dict keys $touched]

# Time on extracted wires and repair in the ECO's own rounds. Start cells are
# marked don't-touch, so repairs size new cells and add buffers alone.
proc routed_slacks {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(OBJECTS_DIR)/eco_function.spef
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
proc repair_needed {figures} {
  foreach {name value} $figures {
    if {[string match setup_* $name] && $value < $::setup_margin / 2.0} { return 1 }
    if {[string match hold_* $name] && $value < $::env(ECO_HOLD_MARGIN)} { return 1 }
    if {$name in {slew capacitance} && $value > 0} { return 1 }
  }
  return 0
}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} { $inst setDoNotTouch 1 }
}

# Aim new paths 30 ps past zero. The new logic sits where the start layout
# left room, with longer wires than its neighbours, and the 1.0 repair read
# slacks here up to 5 ps better than sign-off did.
set ::setup_margin 30

# Keep 10% of each slew limit in hand. The step read no slew over the limit
# where sign-off read 0.326 ns against 0.32 at new gates' inputs.
set ::slew_margin 10

orfs_write_db $::env(RESULTS_DIR)/5_eco_patched.odb
set figures [routed_slacks]
puts "eco: after the patch $figures"
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
set round 0
while {[repair_needed $figures] && $round < 3} {
  incr round
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  remove_fillers
  global_route -start_incremental
  repair_design -slew_margin $::slew_margin -verbose
  repair_timing -setup -setup_margin $::setup_margin -skip_last_gasp -verbose
  set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_L]
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$::env(HOLD_REPAIR_ARGS) -verbose
  set_dont_use $delay_cells
  puts "eco: [restore_start_places] start cells put back where a repair had shifted them"
  lock_start_cells 1
  detailed_placement
  lock_start_cells 0
  check_placement -verbose

  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set touched [$net getName] $net
    }
  }
  puts "eco: repair round $round, [dict size $touched] nets routed again"
  route_touched $touched
  foreach name [dict keys $touched] {
    if {$name ni $rerouted} { lappend rerouted $name }
  }
  set figures [routed_slacks]
  puts "eco: after repair round $round $figures"
}
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }

# Count what changed against the start layout
set added 0
set moved 0
set moved_names {}
set resized 0
set names [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set names $name 1
  if {![dict exists $start_cells $name]} {
    incr added
    continue
  }
  lassign [dict get $start_cells $name] master x y
  if {[list $x $y] ne [$inst getLocation]} {
    incr moved
    lappend moved_names "$name from $x $y to [$inst getLocation]"
  }
  if {$master ne [[$inst getMaster] getName]} { incr resized }
}
set lost {}
dict for {name entry} $start_cells {
  if {![dict exists $names $name] && ![is_filler [lindex $entry 0]]} { lappend lost $name }
}

# Put back each start filler that overlaps no cell, checking only the rows
# that hold a new cell, then fill the gaps that are left
set row_cells [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[dict exists $start_cells [$inst getName]] || [$box yMax] - [$box yMin] > 1000} continue
  dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
set dropped {}
foreach filler $start_fillers {
  lassign $filler name master_name x y orient
  set master [$db findMaster $master_name]
  if {[dict exists $row_cells $y]} {
    set right [expr {$x + [$master getWidth]}]
    set clash 0
    foreach span [dict get $row_cells $y] {
      if {[lindex $span 0] < $right && [lindex $span 1] > $x} {
        set clash 1
        break
      }
    }
    if {$clash} {
      lappend dropped $name
      continue
    }
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
puts "eco: $restored start fillers put back, [llength $dropped] gave way to new cells"
filler_placement -prefix ${prefix}_FILLER_ $::env(FILL_CELLS)
global_connect
if {[catch {check_placement -verbose} message]} {
  puts "eco: placement check failed: $message"
  set ::placement_failed 1
}

set report [open $::env(ECO_REPORT) w]
puts $report "cells_added $added"
puts $report "cells_removed [llength $lost]"
puts $report "fillers_replaced [llength $dropped]"
puts $report "cells_moved $moved"
puts $report "cells_resized $resized"
puts $report "nets_rerouted [llength $rerouted]"
puts $report "repair_rounds $round"
puts $report "figures $figures"
foreach name $lost { puts $report "removed $name" }
foreach line $moved_names { puts $report "moved $line" }
foreach line $attached { puts $report "flop $line" }
close $report
puts "eco: cells added $added, removed [llength $lost], moved $moved, resized $resized, nets rerouted [llength $rerouted]"

if {[info exists ::placement_failed]} {
  orfs_write_db $::env(RESULTS_DIR)/5_eco_failed.odb
  error "eco: the placement check failed"
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
