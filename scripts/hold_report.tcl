# Hold buffer report

set stage $::env(HOLD_STAGE)
set mode $::env(HOLD_MODE)
set out_dir $::env(HOLD_REPORT_DIR)
file mkdir $out_dir

# Database, constraints and parasitics of each stage
set stages {
  cts   {4_cts.odb 4_cts.sdc placement}
  grt   {5_1_grt.odb 5_1_grt.sdc global_routing}
  eco   {5_4_eco.odb 5_4_eco.sdc extracted}
  final {6_final.odb 6_final.sdc 6_final.spef}
}
if {![dict exists $stages $stage]} {
  puts "hold_report: FAIL, no stage $stage (one of [dict keys $stages])"
  exit 1
}
lassign [dict get $stages $stage] odb stage_sdc parasitics
foreach file [list $odb $stage_sdc] {
  if {![file readable $::env(RESULTS_DIR)/$file]} {
    puts "hold_report: FAIL, $::env(RESULTS_DIR)/$file cannot be read"
    exit 1
  }
}

# Read both corners, the stage's database and constraints, and the parasitics
# The tree step estimates clock wires as M5, where its long wires run.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc $::env(RESULTS_DIR)/$stage_sdc
set_propagated_clock [all_clocks]
switch -glob $parasitics {
  placement {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  global_routing {
    estimate_parasitics -global_routing
  }
  extracted {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(OBJECTS_DIR)/hold_report_$stage.spef
    write_spef $spef
    read_spef $spef
  }
  *.spef {
    read_spef $::env(RESULTS_DIR)/$parasitics
  }
}

# Open the clock gates' scan enables while shifting
# OpenSTA passes no rising edge through a clock gate whose scan enable is
# held at 1, so the registers behind it would go untimed and out of the mean
# arrival that the port budgets count from. The arc from CLK to GCLK is the
# same either way.
if {$mode eq "shift"} {
  set enables [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == SE"]
  if {[llength $enables]} {
    set_case_analysis 0 $enables
  }
  puts "hold_report: [llength $enables] clock gate scan enables opened for timing"
}

# Source the mode's constraints on the stage's, as the tree step does
# The repair mode keeps the stage's own constraints, which leave the scan
# enable free, so that shift and functional paths are timed together.
set ::clock_tree_built 1
switch $mode {
  repair {}
  func   { source $::env(HOLD_FUNC_SDC) }
  shift  { source $::env(HOLD_SHIFT_SDC) }
  default {
    puts "hold_report: FAIL, no mode $mode (repair, func or shift)"
    exit 1
  }
}
puts "hold_report: stage $stage, mode $mode, [file tail $odb], parasitics from $parasitics"

set block [ord::get_db_block]

# Count cells and hold buffers
# Taps, fill, decaps and SRAMs are left out of the cell count. The repair
# names its hold buffers hold<number>.
set cells 0
set hold_buffers {}
set other_delay_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  incr cells
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    lappend hold_buffers $inst
  } elseif {[string match HB* [$master getName]]} {
    incr other_delay_cells
  }
}
puts "hold_report: $cells cells, [llength $hold_buffers] hold buffers, $other_delay_cells delay cells elsewhere"

# Worst slack by corner
set figures {}
foreach corner {slow fast} {
  foreach {check min_max} {setup -max hold -min} {
    set slack [sta::worst_slack $min_max -corner $corner]
    lappend figures "${check}_$corner [format %.2f $slack]"
  }
  set ends [find_timing_paths -path_delay min -corner $corner -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
  lappend figures "hold_violations_$corner [llength $ends]"
}
set summary [open $out_dir/hold_${stage}_$mode.txt w]
puts $summary "stage $stage mode $mode cells $cells hold_buffers [llength $hold_buffers] other_delay_cells $other_delay_cells"
foreach figure $figures {
  puts "hold_report: $figure"
  puts $summary $figure
}
close $summary
if {$mode ne "repair"} {
  exit
}

# Return the driver of a net: an output pin, an input port, or NULL
proc driver_of {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return NULL
}

# Buffers and inverters pass a path on unchanged in timing
proc is_repeater {inst} {
  regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

# Walk back through repeaters to the cell or port that drives a buffer
proc source_of {inst} {
  set driver [driver_of [[$inst findITerm A] getNet]]
  while {$driver ne "NULL" && [$driver getTypeName] eq "dbITerm" && [is_repeater [$driver getInst]]} {
    set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
  }
  return $driver
}

# Walk forward through repeaters to the pins and ports that a buffer feeds
proc sinks_of {inst} {
  set sinks {}
  set nets [list [[$inst findITerm Y] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[is_repeater [$iterm getInst]]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      } else {
        lappend sinks $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend sinks $bterm
      }
    }
  }
  return $sinks
}

proc pin_name {term} {
  if {[$term getTypeName] eq "dbBTerm"} {
    return [$term getName]
  }
  return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

proc clock_net_of {inst} {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    return ""
  }
  return [[$clock getNet] getName]
}

# Read the stage of origin of each hold buffer from the earlier stages' DEFs
set origin [dict create]
foreach entry $::env(HOLD_ORIGINS) {
  lassign [split $entry :] origin_stage def
  if {![file readable $def]} {
    puts "hold_report: FAIL, $def cannot be read"
    exit 1
  }
  set file [open $def]
  set inside 0
  while {[gets $file line] >= 0} {
    if {[string match "COMPONENTS *" $line]} {
      set inside 1
    } elseif {[string match "END COMPONENTS*" $line]} {
      break
    } elseif {$inside && [regexp {^\s*-\s+(hold[0-9]+)\s} $line -> name] && ![dict exists $origin $name]} {
      dict set origin $name $origin_stage
    }
  }
  close $file
}

# Sort each hold buffer by the path that it serves
# An SRAM pin among its loads makes it an SRAM input, a port at either end a
# port path, and a register output that reaches scan inputs alone a scan link.
# The rest are functional.
puts "hold_report: tracing [llength $hold_buffers] hold buffers"
set records {}
set endpoints [dict create]
foreach inst $hold_buffers {
  set name [$inst getName]
  set driver [source_of $inst]
  set sinks [sinks_of $inst]
  set class ""
  foreach sink $sinks {
    if {[$sink getTypeName] eq "dbITerm" && [[[$sink getInst] getMaster] isBlock]} {
      set class sram
    }
  }
  if {$class eq ""} {
    set port_sink 0
    set scan_sinks 0
    foreach sink $sinks {
      if {[$sink getTypeName] eq "dbBTerm"} {
        set port_sink 1
      } elseif {[[$sink getMTerm] getName] eq "SI"} {
        incr scan_sinks
      }
    }
    if {$driver eq "NULL"} {
      set class undriven
    } elseif {[$driver getTypeName] eq "dbBTerm" || $port_sink} {
      set class port
    } elseif {$scan_sinks == [llength $sinks] && [llength $sinks]
              && [clock_net_of [$driver getInst]] ne ""} {
      set class scan
    } else {
      set class functional
    }
  }

  set origin_stage [expr {[dict exists $origin $name] ? [dict get $origin $name] : $stage}]
  set sink_names [lmap sink $sinks {pin_name $sink}]
  foreach sink $sink_names {
    dict set endpoints $sink 1
  }
  lappend records [list $name [[$inst getMaster] getName] $origin_stage $class \
                     [expr {$driver eq "NULL" ? "-" : [pin_name $driver]}] $sink_names]
}

# Time the pins that the hold buffers feed, at both corners
# For each pin: slack, clock skew, how the worst path's two registers are
# clocked, and the delay of the hold buffers on that path, whose difference
# from the slack estimates the slack without them.
proc clock_net_at {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set cell [get_cells -of_objects $pin]
  if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
    return sram
  }
  set clock [get_pins -quiet [get_full_name $cell]/CLK]
  if {![llength $clock]} {
    return ""
  }
  return [get_full_name [get_nets -of_objects $clock]]
}

set timing [dict create]
foreach corner {slow fast} {
  puts "hold_report: timing [dict size $endpoints] pins at the $corner corner"
  foreach sink [dict keys $endpoints] {
    set pin [expr {[string first / $sink] < 0 ? [get_ports -quiet $sink] : [get_pins -quiet $sink]}]
    if {![llength $pin]} continue
    set ends [find_timing_paths -path_delay min -corner $corner -to $pin -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
      set ends [find_timing_paths -path_delay min -corner $corner -through $pin -group_path_count 1 -endpoint_path_count 1]
    }
    if {![llength $ends]} continue
    set path_end [lindex $ends 0]
    set held 0.0
    set previous ""
    foreach point [get_property $path_end points] {
      set point_pin [get_property $point pin]
      set arrival [get_property $point arrival]
      set cell_name ""
      if {![get_property $point_pin is_port]} {
        set cell_name [get_full_name [get_cells -of_objects $point_pin]]
      }
      if {$previous ne "" && [lindex $previous 0] eq $cell_name && [regexp {^hold[0-9]+$} $cell_name]} {
        set held [expr {$held + $arrival - [lindex $previous 1]}]
      }
      set previous [list $cell_name $arrival]
    }
    set launch [clock_net_at [get_property $path_end startpoint]]
    set capture [clock_net_at [get_property $path_end endpoint]]
    if {$launch in {port sram}} {
      set clocking ${launch}_launch
    } elseif {$launch eq "" || $capture in {"" port sram}} {
      set clocking -
    } else {
      set clocking [expr {$launch eq $capture ? "same_leaf" : "other_leaf"}]
    }
    dict set timing $sink $corner [list [get_property $path_end slack] [expr {[$path_end clk_skew] * 1e12}] $held $clocking]
  }
}

# Give each hold buffer its cause
# A buffer whose worst sink would keep a slack of 0 or more at both corners
# without the hold buffers serves only the repair's margin.
set csv [open $out_dir/hold_$stage.csv w]
puts $csv "buffer,cell,stage,class,clocking,cause,driver,sink,slack_slow,slack_fast,skew_fast,held_fast"
set count [dict create]
foreach record $records {
  lassign $record name master origin_stage class driver sinks
  set worst_sink ""
  set worst 1e9
  foreach sink $sinks {
    if {![dict exists $timing $sink fast]} continue
    set slack [lindex [dict get $timing $sink fast] 0]
    if {$slack < $worst} {
      set worst $slack
      set worst_sink $sink
    }
  }
  if {$worst_sink eq ""} {
    set cause untimed
    set clocking -
    set values {- - - -}
  } else {
    lassign [dict get $timing $worst_sink fast] slack_fast skew held clocking
    if {$class eq "functional" && $clocking eq "port_launch"} {
      set class port
    }
    set slack_slow [expr {[dict exists $timing $worst_sink slow] ? [lindex [dict get $timing $worst_sink slow] 0] : 1e9}]
    set held_slow [expr {[dict exists $timing $worst_sink slow] ? [lindex [dict get $timing $worst_sink slow] 2] : 0}]
    if {$slack_fast - $held >= 0 && $slack_slow - $held_slow >= 0} {
      set cause margin
    } else {
      switch $class {
        scan       { set cause "scan_$clocking" }
        functional { set cause "short_path_$clocking" }
        sram       { set cause sram_hold }
        port       { set cause port_budget }
        default    { set cause $class }
      }
    }
    set values [list [format %.1f $slack_slow] [format %.1f $slack_fast] [format %.1f $skew] [format %.1f $held]]
  }
  puts $csv [join [list $name $master $origin_stage $class $clocking $cause $driver $worst_sink {*}$values] ,]
  dict incr count "class $class $origin_stage"
  dict incr count "cause $class $cause"
  dict incr count "cell $class $master"
  dict incr count "clocking $class $clocking"
}
close $csv

# Write the tables
set classes {scan functional sram port undriven}
set seen [lsort -unique [lmap record $records {lindex $record 2}]]
set origins [lmap origin_stage [dict keys $stages] {
  if {$origin_stage ni $seen} continue
  set origin_stage
}]
set table [open $out_dir/hold_$stage.txt w]
proc line {file text} {
  puts $file $text
  puts "hold_report: $text"
}
line $table "stage $stage: $cells cells, [llength $hold_buffers] hold buffers ([format %.1f [expr {100.0 * [llength $hold_buffers] / max($cells, 1)}]]%)"
line $table "hold buffers by class and stage of origin: [join $origins { }] total"
foreach class $classes {
  set row {}
  set total 0
  foreach origin_stage $origins {
    set value [expr {[dict exists $count "class $class $origin_stage"] ? [dict get $count "class $class $origin_stage"] : 0}]
    lappend row $value
    incr total $value
  }
  if {$total} {
    line $table "  $class [join $row { }] $total"
  }
}
line $table "hold buffers by class and cause"
foreach key [lsort [dict keys $count "cause *"]] {
  line $table "  [lrange $key 1 end] [dict get $count $key]"
}
line $table "hold buffers by class and the clocking of their worst path"
foreach key [lsort [dict keys $count "clocking *"]] {
  line $table "  [lrange $key 1 end] [dict get $count $key]"
}
line $table "hold buffers by class and cell"
foreach key [lsort [dict keys $count "cell *"]] {
  line $table "  [lrange $key 1 end] [dict get $count $key]"
}
close $table
puts "hold_report: tables in $out_dir/hold_$stage.txt, buffers in $out_dir/hold_$stage.csv"
