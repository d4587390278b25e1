# SRAM placement and floorplan regions

# Return the SRAM instances of a master whose names match a pattern, by name
proc srams {master_name pattern count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    if {![string match $pattern [$inst getName]]} continue
    lappend found [$inst getName]
  }
  if {[llength $found] != $count} {
    error "floorplan: expected $count $master_name matching $pattern, found [llength $found]: $found"
  }
  return [lsort -dictionary $found]
}

# Place one SRAM with its lower left corner on the site and row grid
proc place_sram {name x y orientation} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set x0 [expr {double([$core xMin]) / $dbu}]
  set y0 [expr {double([$core yMin]) / $dbu}]
  set step_x [expr {double([$site getWidth]) / $dbu}]
  set step_y [expr {double([$site getHeight]) / $dbu}]
  set x [expr {$x0 + floor(($x - $x0) / $step_x + 1e-6) * $step_x}]
  set y [expr {$y0 + floor(($y - $y0) / $step_y + 1e-6) * $step_y}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  return $inst
}

# Return an edge of a placed instance, in microns
proc edge_of {inst side} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$box $side]) / $dbu}]
}

# Return the width or height of an instance's master, in microns
proc master_size {name side} {
  set block [ord::get_db_block]
  set master [[$block findInst $name] getMaster]
  set dbu [$block getDbUnitsPerMicron]
  if {$side eq "width"} {
    return [expr {double([$master getWidth]) / $dbu}]
  }
  return [expr {double([$master getHeight]) / $dbu}]
}

# Find the SRAMs from the wrappers' own instance names
proc find_srams {} {
  return [dict create \
    partial [srams fakeram7_64x256 *g_pool*u_macro 4] \
    midstate [srams fakeram7_64x256 *g_midstate*u_macro 2] \
    lengths [srams fakeram7_128x64 *u_lengths*u_macro 1] \
    keys [srams fakeram7_64x256 *u_key_sram_*u_macro 2] \
    tags [srams fakeram_256x64 *u_macro 2] \
    data [srams fakeram_256x128 *u_macro 8]]
}

# Sort the data SRAMs by bank, half and way from their names
proc data_pairs {data} {
  set pairs [dict create]
  foreach name $data {
    if {![regexp {bank\D*([01])} $name -> bank] || ![regexp {way\D*([01])} $name -> way]
        || ![regexp {half\D*([01])} $name -> half]} {
      error "floorplan: no bank, way and half in the name $name"
    }
    dict set pairs $bank $half $way $name
  }
  return $pairs
}

# Stack SRAMs down a column from its top, pins facing east
# Return the column's east edge and the top left for the next SRAM.
proc stack_down {names x top gap} {
  set east $x
  foreach name $names {
    set inst [place_sram $name $x [expr {$top - [master_size $name height]}] MY]
    set top [expr {[edge_of $inst yMin] - $gap}]
    set east [expr {max($east, [edge_of $inst xMax])}]
  }
  return [list $east $top]
}

# Stack SRAMs up a column from its bottom, pins facing west, east edge at x
# Return the top left for the next SRAM.
proc stack_up {names x bottom gap} {
  foreach name $names {
    set inst [place_sram $name [expr {$x - [master_size $name width]}] $bottom R0]
    set bottom [expr {[edge_of $inst yMax] + $gap}]
  }
  return $bottom
}

# Lay each bank of the resumption table as a row of two face-to-face pairs
# Way 0 faces east and way 1 west across a channel that holds the way
# multiplexer, the low half to the west and the high half to the east. The
# backs of the two pairs are kept apart, since abutted on the site grid they
# stood 20 nm apart, under the M4 spacing of their obstructions. The tag
# SRAMs go under the way-1 columns, face to face across the gap between them,
# which holds the tag compare. Return the table's west edge.
proc place_table {pairs tags east top gap channel back_gap} {
  set data_width [master_size [dict get $pairs 0 0 0] width]
  set data_height [master_size [dict get $pairs 0 0 0] height]
  set pair_width [expr {2 * $data_width + $channel}]
  set table_west [expr {$east - 2 * $pair_width - $back_gap}]
  foreach bank {0 1} {
    set y [expr {$top - $data_height}]
    foreach half {0 1} offset [list 0 [expr {$pair_width + $back_gap}]] {
      set x [expr {$table_west + $offset}]
      place_sram [dict get $pairs $bank $half 0] $x $y MY
      set inst [place_sram [dict get $pairs $bank $half 1] [expr {$x + $data_width + $channel}] $y R0]
    }
    set top [expr {[edge_of $inst yMin] - $gap}]
  }
  foreach name $tags offset [list [expr {$data_width + $channel}] [expr {$pair_width + $back_gap + $data_width + $channel}]] \
      orientation {MY R0} {
    place_sram $name [expr {$table_west + $offset}] [expr {$top - [master_size $name height]}] $orientation
  }
  return $table_west
}

# Check that every SRAM has its place
proc check_placed {placed_srams} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getName] ni $placed_srams} {
      error "floorplan: [$inst getName] has no place in the floorplan"
    }
  }
}

# Keep cells out of a margin round each SRAM
proc keep_outs {placed_srams} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set keep_out_x $::env(MACRO_ROWS_HALO_X)
  set keep_out_y $::env(MACRO_ROWS_HALO_Y)
  foreach name $placed_srams {
    set box [[$block findInst $name] getBBox]
    set x0 [expr {max([$core xMin], [$box xMin] - round($keep_out_x * $dbu))}]
    set y0 [expr {max([$core yMin], [$box yMin] - round($keep_out_y * $dbu))}]
    set x1 [expr {min([$core xMax], [$box xMax] + round($keep_out_x * $dbu))}]
    set y1 [expr {min([$core yMax], [$box yMax] + round($keep_out_y * $dbu))}]
    odb::dbBlockage_create $block $x0 $y0 $x1 $y1
  }
}

# Hold the record-bus stages in the corridor, each in a region 18 um wide
# Stage 1 starts at stage1_x and stage 2 ends at stage2_x.
proc record_regions {stage1_x stage2_x} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign $::env(RECORD_CORRIDOR) corridor_y0 corridor_y1
  set stage_width 18.0
  set record ""
  set stage1 {}
  foreach inst [$block getInsts] {
    if {[regexp {^(.*)\.stage1_(data|side)\\?\[\d+\\?\]} [$inst getName] -> record]} {
      lappend stage1 $inst
    }
  }
  set stage2 {}
  foreach inst [$block getInsts] {
    if {[regexp {^(.*)\.stage2_(data|side)_n\\?\[\d+\\?\]} [$inst getName] -> prefix] && $prefix eq $record} {
      lappend stage2 $inst
    }
  }
  foreach stage {1 2} members [list $stage1 $stage2] x0 [list $stage1_x [expr {$stage2_x - $stage_width}]] {
    if {[llength $members] != 536} {
      error "floorplan: record stage $stage has [llength $members] registers, not 536"
    }
    set region [odb::dbRegion_create $block record_stage$stage]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($corridor_y0 * $dbu)}] \
      [expr {round(($x0 + $stage_width) * $dbu)}] [expr {round($corridor_y1 * $dbu)}]
    set group [odb::dbGroup_create $region record_stage$stage]
    foreach inst $members {
      $group addInst $inst
    }
    puts "floorplan: record stage $stage, [llength $members] registers at x [format %.1f $x0], y $corridor_y0 to $corridor_y1"
  }
}

# Hold the cells on each half's data SRAM pins in the channel of that half:
# the way multiplexer on the read data and the drivers of the write data.
# With the install pins over the centre column the placer otherwise takes
# them west of the table, and the way-0 SRAMs then face away from their logic.
# The install secret's registers stay free: held in the channels too, their
# clock leaves ran 4.9 um wide and 170 um long and broke the clock slew limit.
# The cells are kept with dont_touch, since timing repair in placement
# otherwise replaced some drivers by new buffers outside the region.
proc data_channels {pairs} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set keep_out_x $::env(MACRO_ROWS_HALO_X)
  foreach half {0 1} {
    set west_edge [edge_of [$block findInst [dict get $pairs 0 $half 0]] xMax]
    set east_edge [edge_of [$block findInst [dict get $pairs 0 $half 1]] xMin]
    set south_edge [edge_of [$block findInst [dict get $pairs 1 $half 0]] yMin]
    set north_edge [edge_of [$block findInst [dict get $pairs 0 $half 0]] yMax]
    set members [dict create]
    foreach bank {0 1} {
      foreach way {0 1} {
        foreach iterm [[$block findInst [dict get $pairs $bank $half $way]] getITerms] {
          set pin [[$iterm getMTerm] getName]
          set net [$iterm getNet]
          if {$net eq "NULL" || ![regexp {^(rd_out|wd_in)} $pin] || [llength [$net getITerms]] > 8} continue
          foreach other [$net getITerms] {
            set inst [$other getInst]
            if {[[$inst getMaster] isBlock]} continue
            if {[string match rd_out* $pin] || [$other isOutputSignal]} {
              dict set members [$inst getName] $inst
            }
          }
        }
      }
    }
    set region [odb::dbRegion_create $block data_channel$half]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round(($west_edge + $keep_out_x) * $dbu)}] [expr {round($south_edge * $dbu)}] \
      [expr {round(($east_edge - $keep_out_x) * $dbu)}] [expr {round($north_edge * $dbu)}]
    set group [odb::dbGroup_create $region data_channel$half]
    dict for {name inst} $members {
      $group addInst $inst
      $inst setDoNotTouch 1
    }
    puts "floorplan: data channel of half $half holds [dict size $members] cells on the SRAM data pins, from x [format %.1f [expr {$west_edge + $keep_out_x}]]"
  }
}
