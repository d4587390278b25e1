# Spare cell groups

set block [ord::get_db_block]
set db [$block getDataBase]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

# List the cells of a group by kind, one row of gates and one of flops
# The kit has no MUX2, so AO22x1 takes the mux's place, with the group's
# inverter on its select.
set gate_row {
  nand2 NAND2x1_ASAP7_75t_L
  nor2 NOR2x1_ASAP7_75t_L
  inv INVx1_ASAP7_75t_L
  aoi22 AOI22x1_ASAP7_75t_L
  oai22 OAI22x1_ASAP7_75t_L
  mux AO22x1_ASAP7_75t_L
  buf BUFx2_ASAP7_75t_L
}
set flop_row {
  tielo TIELOx1_ASAP7_75t_L
  flop0 SDFHx1_ASAP7_75t_L
  flop1 SDFHx1_ASAP7_75t_L
}
set group_cells [expr {([llength $gate_row] + [llength $flop_row]) / 2}]

# Return a master's width with one free site on each side, in database units
proc spare_padded_width {master} {
  set site_width [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
  return [expr {[$master getWidth] + 2 * $site_width}]
}

# Measure both rows of a group
set group_width 0
foreach row [list $gate_row $flop_row] {
  set width 0
  foreach {kind master_name} $row {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spare_cells: no master $master_name"
    }
    incr width [spare_padded_width $master]
  }
  set group_width [expr {max($group_width, $width)}]
}
set group_height [expr {2 * $row_height}]

# Count the logic cells, taps and SRAMs left out
set logic_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  incr logic_cells
}
set share $::env(SPARE_CELL_SHARE)
set wanted [expr {int(round($share * $logic_cells / $group_cells))}]
if {$wanted == 0} {
  puts "spare_cells: none wanted at a share of $share"
  source [file join [file dirname [info script]] scan_stitch.tcl]
  return
}

# Collect the keep-outs: SRAMs, their halos as the floorplan blocked them,
# and the regions
set keep_outs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Map the placed cell area in bins, each cell widened by its padding
# Cells with five or more signal pins get one site on each side, as the
# manufacturability rules give them in legalization.
set bin [expr {2 * $dbu}]
set used [dict create]
set padded_masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![string match CORE* [$master getType]]} continue
  if {![dict exists $padded_masters $master]} {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    dict set padded_masters $master [expr {$signal_pins >= 5 ? 2 * $site_width : 0}]
  }
  set box [$inst getBBox]
  set area [expr {double([$box dx] + [dict get $padded_masters $master]) * [$box dy]}]
  set key [list [expr {int(([$box xCenter] - [$core xMin]) / $bin)}] [expr {int(([$box yCenter] - [$core yMin]) / $bin)}]]
  if {[dict exists $used $key]} {
    set area [expr {$area + [dict get $used $key]}]
  }
  dict set used $key $area
}

# Return the padded density of the window of bins round a place
proc spare_density {used bin x y} {
  set core [[ord::get_db_block] getCoreArea]
  set column [expr {int(($x - [$core xMin]) / $bin)}]
  set row [expr {int(($y - [$core yMin]) / $bin)}]
  set area 0.0
  for {set i [expr {$column - 2}]} {$i <= $column + 2} {incr i} {
    for {set j [expr {$row - 2}]} {$j <= $row + 2} {incr j} {
      if {[dict exists $used [list $i $j]]} {
        set area [expr {$area + [dict get $used [list $i $j]]}]
      }
    }
  }
  return [expr {$area / (25.0 * $bin * $bin)}]
}

# Return 1 if a box, grown by a margin, meets no keep-out and lies in the core
proc spare_clear {keep_outs box margin} {
  set core [[ord::get_db_block] getCoreArea]
  lassign $box x0 y0 x1 y1
  set x0 [expr {$x0 - $margin}]
  set y0 [expr {$y0 - $margin}]
  set x1 [expr {$x1 + $margin}]
  set y1 [expr {$y1 + $margin}]
  if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
    return 0
  }
  foreach keep_out $keep_outs {
    lassign $keep_out kx0 ky0 kx1 ky1
    if {$x0 < $kx1 && $kx0 < $x1 && $y0 < $ky1 && $ky0 < $y1} {
      return 0
    }
  }
  return 1
}

# Return the group's box at a place, snapped to the sites and rows
proc spare_box {x y width height} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set step_x [$site getWidth]
  set step_y [$site getHeight]
  set x0 [expr {[$core xMin] + (($x - $width / 2 - [$core xMin]) / $step_x) * $step_x}]
  set y0 [expr {[$core yMin] + (($y - $height / 2 - [$core yMin]) / $step_y) * $step_y}]
  return [list $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}]]
}

# Return the row that holds a box's lower edge over its whole width
proc spare_row {x0 y0 x1} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y0 && [$box xMin] <= $x0 && $x1 <= [$box xMax]} {
      return $row
    }
  }
  return NULL
}

# Find the pitch that gives the groups wanted
# The pitch starts from the core's area shared among the groups and shrinks
# until enough grid places are clear. A place that meets a keep-out, or whose
# padded density is above the placement's target, moves to the nearest clear
# spot within a quarter of the pitch that is under the target, and is dropped
# if there is none. Of the two pitches either side of the count wanted, the
# nearer count is kept.
set density_limit $::env(PLACE_DENSITY)
set margin [expr {round(1.0 * $dbu)}]
set pitch [expr {sqrt(double([$core dx]) * [$core dy] / $wanted)}]
set previous ""
while {1} {
  set columns [expr {int([$core dx] / $pitch)}]
  set rows [expr {int([$core dy] / $pitch)}]
  set x_start [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $pitch) / 2}]
  set y_start [expr {[$core yMin] + ([$core dy] - ($rows - 1) * $pitch) / 2}]
  set reach [expr {int($pitch / 4 / $bin)}]
  set places {}
  set dropped 0
  set moved 0
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {round($x_start + $column * $pitch)}]
      set y [expr {round($y_start + $row * $pitch)}]
      set spots {}
      for {set i -$reach} {$i <= $reach} {incr i} {
        for {set j -$reach} {$j <= $reach} {incr j} {
          lappend spots [list [expr {abs($i) + abs($j)}] $i $j]
        }
      }
      set best ""
      set dense 0
      foreach spot [lsort -integer -index 0 $spots] {
        lassign $spot distance i j
        set box [spare_box [expr {$x + $i * $bin}] [expr {$y + $j * $bin}] $group_width $group_height]
        if {![spare_clear $keep_outs $box $margin]} continue
        lassign $box x0 y0 x1 y1
        if {[spare_row $x0 $y0 $x1] eq "NULL" || [spare_row $x0 [expr {$y0 + $row_height}] $x1] eq "NULL"} continue
        set density [spare_density $used $bin [expr {$x + $i * $bin}] [expr {$y + $j * $bin}]]
        if {$density <= $density_limit} {
          set best [list $row $column $box $density]
          break
        }
        set dense 1
      }
      if {$best eq ""} {
        incr dropped $dense
      } else {
        lappend places $best
        incr moved [expr {$distance > 0}]
      }
    }
  }
  set result [list $pitch $columns $rows $places $dropped $moved]
  if {[llength $places] >= $wanted} {
    if {$previous ne "" && $wanted - [llength [lindex $previous 3]] < [llength $places] - $wanted} {
      set result $previous
    }
    break
  }
  set previous $result
  set pitch [expr {$pitch * 0.99}]
}
lassign $result pitch columns rows places dropped moved
puts [format "spare_cells: pitch %.1f um, grid of %d by %d, %d groups for %d wanted, %d moved off the grid, %d dropped as dense" \
        [expr {$pitch / $dbu}] $columns $rows [llength $places] $wanted $moved $dropped]

# Find the ungated root of the fastest clock, at its port, and the scan
# enable that the swapped flops share
set clocks {}
foreach clock [all_clocks] {
  set sources [get_property $clock sources]
  if {[llength $sources]} {
    lappend clocks [list [get_full_name [lindex $sources 0]] [get_property $clock period]]
  }
}
set clock_port [lindex [lsort -real -index 1 $clocks] 0 0]
set clock_net [[$block findBTerm $clock_port] getNet]
set scan_en NULL
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set scan_en [[$inst findITerm SE] getNet]
    break
  }
}
if {$clock_net eq "NULL" || $scan_en eq "NULL"} {
  error "spare_cells: no net on the clock port $clock_port or on the scan enable"
}

# Place and connect each group
# Gates, the tie cell and its net keep dont_touch, so that repair neither
# removes the unloaded gates nor buffers the tie net. The flops stay free,
# since the tree builder stops at a dont_touch sink, and join the chains at
# the stitch.
set listing {}
set created 0
foreach place $places {
  lassign $place row column box density
  lassign $box x0 y0 x1 y1
  set prefix "spare_${row}_${column}"
  set tie_net [odb::dbNet_create $block ${prefix}_tie]
  set names {}
  foreach cells [list $flop_row $gate_row] y [list $y0 [expr {$y0 + $row_height}]] {
    set x $x0
    set placement_row [spare_row $x0 $y $x1]
    if {$placement_row eq "NULL"} {
      error "spare_cells: no row under $prefix at ([expr {double($x0) / $dbu}], [expr {double($y) / $dbu}])"
    }
    foreach {kind master_name} $cells {
      set master [$db findMaster $master_name]
      set inst [odb::dbInst_create $block $master ${prefix}_$kind]
      $inst setOrient [$placement_row getOrient]
      $inst setLocation [expr {$x + $site_width}] $y
      $inst setPlacementStatus PLACED
      incr x [spare_padded_width $master]
      lappend names [$inst getName]
      incr created

      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        switch [[$iterm getMTerm] getName] {
          CLK { $iterm connect $clock_net }
          SE { $iterm connect $scan_en }
          SI {}
          default { $iterm connect $tie_net }
        }
      }
      if {$kind eq "tielo"} {
        [$inst findITerm L] connect $tie_net
      }
      if {![string match flop* $kind]} {
        $inst setDoNotTouch 1
      }
    }
  }
  $tie_net setDoNotTouch 1
  lappend listing [format "%-14s %3d %3d %8.3f %8.3f %5.2f  %s" $prefix $row $column \
                     [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] $density [join $names { }]]
}
global_connect
puts "spare_cells: $created cells in [llength $places] groups, [format %.2f [expr {100.0 * $created / $logic_cells}]]% of $logic_cells cells"

# Write the groups to the reports
set report [open $::env(REPORTS_DIR)/spare_cells.txt w]
puts $report "# Spare cell groups after global placement"
puts $report [format "# pitch %.2f um, grid %d columns by %d rows, %d groups, %d cells, flops clocked from net %s" \
                [expr {$pitch / $dbu}] $columns $rows [llength $places] $created [$clock_net getName]]
puts $report "# group          row col    x (um)   y (um) density  cells"
puts $report [join $listing "\n"]
close $report
puts "spare_cells: groups written to $::env(REPORTS_DIR)/spare_cells.txt"

# Stitch the chains, spare flops included
source [file join [file dirname [info script]] scan_stitch.tcl]
