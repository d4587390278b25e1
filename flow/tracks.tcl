# Reserved routing tracks

# Every fourth track of M6 and M7 is kept free for the chip's own routing.
# Tracks are counted from the lowest one of each layer's grid, and those with
# an index of 3 modulo 4 are reserved.
set ::reserved_layers {M6 M7}
set ::reserved_every 4
set ::reserved_phase 3

# Return the centre lines of a layer's reserved tracks, in database units
proc reserved_tracks {layer_name} {
  set block [ord::get_db_block]
  set layer [[[$block getDataBase] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    error "reserved_tracks: $layer_name has no track grid"
  }
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set reserved {}
  set index 0
  foreach track [lsort -integer $tracks] {
    if {$index % $::reserved_every == $::reserved_phase} {
      lappend reserved $track
    }
    incr index
  }
  return $reserved
}
