# Reserved track blockages

source [file join [file dirname [info script]] tracks.tcl]

set block [ord::get_db_block]
set tech [[$block getDataBase] getTech]
set die [$block getDieArea]

# Collect the supply shapes on each reserved layer, vias included
set supply_shapes [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        foreach shape [$sbox getViaBoxes] {
          set layer [[$shape getTechLayer] getName]
          if {$layer in $::reserved_layers} {
            dict lappend supply_shapes $layer [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          }
        }
      } else {
        set layer [[$sbox getTechLayer] getName]
        if {$layer in $::reserved_layers} {
          dict lappend supply_shapes $layer [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
      }
    }
  }
}

# Block each reserved track along its length, less the gaps at supply shapes
set blockages 0
foreach layer_name $::reserved_layers {
  set layer [$tech findLayer $layer_name]
  set width [$layer getWidth]
  set spacing [$layer getSpacing]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  if {$horizontal} {
    set low [$die xMin]
    set high [$die xMax]
  } else {
    set low [$die yMin]
    set high [$die yMax]
  }

  # Note the gaps that each supply shape makes, with spacing round it
  set gaps [dict create]
  set tracks [reserved_tracks $layer_name]
  set first [lindex $tracks 0]
  set step [expr {[lindex $tracks 1] - $first}]
  set reach [expr {$width / 2 + $spacing}]
  if {[dict exists $supply_shapes $layer_name]} {
    foreach box [dict get $supply_shapes $layer_name] {
      lassign $box x0 y0 x1 y1
      if {$horizontal} {
        set across0 $y0; set across1 $y1; set along0 $x0; set along1 $x1
      } else {
        set across0 $x0; set across1 $x1; set along0 $y0; set along1 $y1
      }
      set index0 [expr {int(ceil(double($across0 - $reach - $first) / $step))}]
      set index1 [expr {int(floor(double($across1 + $reach - $first) / $step))}]
      for {set index [expr {max($index0, 0)}]} {$index <= $index1} {incr index} {
        dict lappend gaps $index [list [expr {$along0 - $spacing}] [expr {$along1 + $spacing}]]
      }
    }
  }

  set index 0
  foreach track $tracks {
    set start $low
    set pieces {}
    if {[dict exists $gaps $index]} {
      foreach gap [lsort -integer -index 0 [dict get $gaps $index]] {
        lassign $gap gap0 gap1
        if {$gap0 > $start} {
          lappend pieces [list $start $gap0]
        }
        set start [expr {max($start, $gap1)}]
      }
    }
    if {$start < $high} {
      lappend pieces [list $start $high]
    }
    set half [expr {$width / 2}]
    foreach piece $pieces {
      lassign $piece from to
      if {$to - $from < 2 * $width} continue
      if {$horizontal} {
        odb::dbObstruction_create $block $layer $from [expr {$track - $half}] $to [expr {$track + $half}]
      } else {
        odb::dbObstruction_create $block $layer [expr {$track - $half}] $from [expr {$track + $half}] $to
      }
      incr blockages
    }
    incr index
  }
}
puts "reserved tracks: $blockages blockages on [join $::reserved_layers {, }]"
