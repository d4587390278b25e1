# Manufacturability rule report

proc setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

proc figure {name value} {
  puts "FIGURE $name $value"
  flush stdout
}

set report_file [setting REPORT_FILE rule_report.txt]
set shown [setting SHOWN_OFFENDERS 10]
set report {}
proc note {line} {
  lappend ::report $line
  puts "rule_report: $line"
  flush stdout
}

# Read the routed layout
if {[catch {
  if {[setting LAYOUT_ODB ""] ne ""} {
    read_db $::env(LAYOUT_ODB)
  } else {
    foreach lef $::env(LEF_FILES) {
      read_lef $lef
    }
    read_def $::env(LAYOUT_DEF)
  }
} message]} {
  puts "rule_report: could not read the layout: $message"
  puts "FAIL rule_report"
  exit 1
}
set block [ord::get_db_block]
set tech [[$block getDataBase] getTech]
set dbu [$block getDbUnitsPerMicron]
set problems 0

# Return the metal boxes that a wire shape puts on its layers
proc shape_boxes {path_shape} {
  set shape [$path_shape cget -shape]
  if {![$shape isVia]} {
    return [list [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
  }
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getVia]
  }
  set point [$path_shape cget -point]
  set x [$point x]
  set y [$point y]
  set boxes {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {[$layer getType] eq "ROUTING"} {
      lappend boxes [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
  }
  return $boxes
}

# Return every metal box of a net's routing, wires and vias alike
proc net_boxes {net} {
  set boxes {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        lappend boxes {*}[shape_boxes $path_shape]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        foreach box [$sbox getViaBoxes] {
          set layer [$box getTechLayer]
          if {[$layer getType] eq "ROUTING"} {
            lappend boxes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      } else {
        lappend boxes [list [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  return $boxes
}

proc microns {value} {
  format %.3f [expr {double($value) / $::dbu}]
}

# Rule 1: signal shapes on reserved tracks
# Every fourth track of M6 and M7 is reserved, counted in the layer's own
# direction from the lowest track of its grid, with index 3 modulo 4 reserved
# (RESERVED_PHASE). A track is taken as the band one wire width wide round its
# centre line, and any wire or via metal of a net other than supply or ground
# that overlaps the band is an offender.
set reserved_layers [setting RESERVED_LAYERS {M6 M7}]
set every [setting RESERVED_EVERY 4]
set phase [setting RESERVED_PHASE 3]
set bands [dict create]
foreach name $reserved_layers {
  set layer [$tech findLayer $name]
  set grid [expr {$layer eq "NULL" ? "NULL" : [$block findTrackGrid $layer]}]
  if {$grid eq "NULL"} {
    note "rule 1: $name has no track grid, so its reserved tracks cannot be found"
    incr problems
    continue
  }
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set tracks [lsort -integer -unique [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]]
  set half [expr {[$layer getWidth] / 2}]
  set centres {}
  set index 0
  foreach track $tracks {
    if {$index % $every == $phase} {
      lappend centres $track
    }
    incr index
  }
  dict set bands $name [list $horizontal $half $centres]
  note "rule 1: $name has [llength $tracks] tracks, [llength $centres] reserved, the first at\
    [join [lmap centre [lrange $centres 0 2] {microns $centre}] {, }] um"
}

set offenders {}
set offending_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach box [net_boxes $net] {
    lassign $box layer x0 y0 x1 y1
    if {![dict exists $bands $layer]} continue
    lassign [dict get $bands $layer] horizontal half centres
    if {$horizontal} {
      set low $y0
      set high $y1
    } else {
      set low $x0
      set high $x1
    }
    set index [lsearch -sorted -integer -bisect $centres [expr {$high + $half - 1}]]
    if {$index >= 0 && [lindex $centres $index] > $low - $half} {
      lappend offenders "[$net getName] $layer ([microns $x0] [microns $y0]) ([microns $x1] [microns $y1])\
        on the track at [microns [lindex $centres $index]]"
      dict set offending_nets [$net getName] 1
    }
  }
}
figure rule_reserved_track_shapes [llength $offenders]
figure rule_reserved_track_nets [dict size $offending_nets]
note "rule 1: [llength $offenders] signal shapes of [dict size $offending_nets] nets on reserved tracks"
foreach offender [lrange $offenders 0 [expr {$shown - 1}]] {
  note "  $offender"
}
incr problems [llength $offenders]

# Rule 2: clock wiring below M6 above the last buffer level
# The tree is walked from each clock port through every cell that is not a
# register, latch or macro. A net that drives at least one tree cell (a
# buffer, inverter, clock gate or any other logic) lies above the last buffer
# level. A net that drives only register and macro clock pins is a leaf net
# and may use any layer. A dummy load, whose output drives nothing, is no
# tree cell. On the upper nets, metal on a routing layer below M6 is allowed
# only as a pin-access stub, a box that lies wholly within STUB_UM (1 um) of
# one of the net's pins. A short wire between two pins is therefore counted.
set clock_ports [setting CLOCK_PORTS {clk ring_clk}]
set lowest [setting CLOCK_LOWEST_LAYER M6]
set stub [expr {round([setting STUB_UM 1.0] * $dbu)}]
set lowest_level [[$tech findLayer $lowest] getRoutingLevel]
figure rule_clock_stub_um [setting STUB_UM 1.0]

proc is_sink {master} {
  if {[$master isBlock]} {
    return 1
  }
  regexp {^(DFF|SDF|DHL|DLL|ASYNC)} [$master getName]
}

set upper_nets {}
set leaf_nets 0
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    note "rule 2: the clock port $port is missing or unconnected"
    incr problems
    continue
  }
  set queue [list [$bterm getNet]]
  set seen [dict create]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set drives_tree 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set instance [$iterm getInst]
      if {[is_sink [$instance getMaster]]} continue
      foreach output [$instance getITerms] {
        set next [$output getNet]
        if {[$output getIoType] eq "OUTPUT" && $next ne "NULL" && [$next getITermCount] + [$next getBTermCount] > 1} {
          set drives_tree 1
          lappend queue $next
        }
      }
    }
    if {$drives_tree} {
      lappend upper_nets $net
    } else {
      incr leaf_nets
    }
  }
}
note "rule 2: [llength $upper_nets] clock nets above the last buffer level, $leaf_nets leaf nets"

set offenders {}
set offending_nets [dict create]
set low_length 0
foreach net $upper_nets {
  set pins {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend pins [list [expr {[$box xMin] - $stub}] [expr {[$box yMin] - $stub}] \
      [expr {[$box xMax] + $stub}] [expr {[$box yMax] + $stub}]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend pins [list [expr {[$box xMin] - $stub}] [expr {[$box yMin] - $stub}] \
      [expr {[$box xMax] + $stub}] [expr {[$box yMax] + $stub}]]
  }
  foreach box [net_boxes $net] {
    lassign $box layer_name x0 y0 x1 y1
    if {[[$tech findLayer $layer_name] getRoutingLevel] >= $lowest_level} continue
    set near 0
    foreach pin $pins {
      lassign $pin px0 py0 px1 py1
      if {$x0 >= $px0 && $y0 >= $py0 && $x1 <= $px1 && $y1 <= $py1} {
        set near 1
        break
      }
    }
    if {$near} continue
    set low_length [expr {$low_length + max($x1 - $x0, $y1 - $y0)}]
    lappend offenders "[$net getName] $layer_name ([microns $x0] [microns $y0]) ([microns $x1] [microns $y1])"
    dict set offending_nets [$net getName] 1
  }
}
figure rule_clock_low_shapes [llength $offenders]
figure rule_clock_low_nets [dict size $offending_nets]
figure rule_clock_low_length_um [microns $low_length]
note "rule 2: [llength $offenders] shapes below $lowest on [dict size $offending_nets] upper clock nets,\
  [microns $low_length] um, beyond stubs of [setting STUB_UM 1.0] um"
foreach offender [lrange $offenders 0 [expr {$shown - 1}]] {
  note "  $offender"
}
incr problems [llength $offenders]

# Rule 3: a free site on each side of every padded cell
# A cell is padded when its LEF has five or more signal pins, counting every
# pin but supply and ground. Its neighbour sites, left and right in each row
# that it spans, must hold no other logic cell. Fill, decap, tap and end cells
# have no signal pins and may stand there.
set padded_masters [dict create]
set row_starts {}
set site_width ""
foreach row [$block getRows] {
  lappend row_starts [lindex [$row getOrigin] 1]
  set site_width [[$row getSite] getWidth]
}
set row_starts [lsort -integer -unique $row_starts]

# List the logic cells of each row, multi-row cells in every row they span
set cells_by_row [dict create]
set padded_cells 0
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  if {[$master getType] ne "CORE" || ![$instance isPlaced]} continue
  set name [$master getName]
  if {![dict exists $padded_masters $name]} {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    dict set padded_masters $name [expr {$signal_pins >= 5}]
  }
  set padded [dict get $padded_masters $name]
  incr padded_cells $padded
  set box [$instance getBBox]
  set row [lsearch -sorted -integer -bisect $row_starts [expr {[$box yMin] - 1}]]
  foreach start [lrange $row_starts [expr {$row + 1}] end] {
    if {$start >= [$box yMax]} break
    dict lappend cells_by_row $start [list [$box xMin] [$box xMax] [$instance getName] $padded]
  }
}
if {$site_width eq ""} {
  note "rule 3: the layout has no rows"
  incr problems
}

# Look at the nearest logic cell on each side of every padded cell
set offenders {}
set pairs [dict create]
dict for {start cells} $cells_by_row {
  set cells [lsort -integer -index 0 $cells]
  set last [expr {[llength $cells] - 1}]
  for {set index 0} {$index <= $last} {incr index} {
    lassign [lindex $cells $index] x0 x1 name padded
    if {!$padded} continue
    if {$index > 0} {
      lassign [lindex $cells [expr {$index - 1}]] other_x0 other_x1 other
      if {$other_x1 > $x0 - $site_width && ![dict exists $pairs "$other $name"]} {
        dict set pairs "$other $name" 1
        lappend offenders "$other and $name, row at [microns $start] um, x [microns $x0] um"
      }
    }
    if {$index < $last} {
      lassign [lindex $cells [expr {$index + 1}]] other_x0 other_x1 other
      if {$other_x0 < $x1 + $site_width && ![dict exists $pairs "$name $other"]} {
        dict set pairs "$name $other" 1
        lappend offenders "$name and $other, row at [microns $start] um, x [microns $x1] um"
      }
    }
  }
}
set padded_count [llength [lsearch -all [dict values $padded_masters] 1]]
figure rule_padded_masters $padded_count
figure rule_padded_cells $padded_cells
figure rule_padding_offenders [llength $offenders]
note "rule 3: $padded_cells cells of $padded_count padded masters, [llength $offenders] neighbour pairs closer\
  than one site"
foreach offender [lrange $offenders 0 [expr {$shown - 1}]] {
  note "  $offender"
}
incr problems [llength $offenders]

# Write the report
set handle [open $report_file w]
puts $handle [join $report "\n"]
close $handle
if {$problems} {
  puts "FAIL rule_report ($problems offenders, see $report_file)"
  exit 1
}
puts "PASS rule_report (see $report_file)"
exit 0
