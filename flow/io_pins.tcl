# Pin placement

source [file join [file dirname [info script]] tracks.tcl]

set block [ord::get_db_block]
set tech [[$block getDataBase] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Return the ports whose names match the patterns, buses in bit order
proc ports {args} {
  set names {}
  foreach pattern $args {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]] && [$bterm getName] ni $names} {
        lappend matched [$bterm getName]
      }
    }
    if {![llength $matched]} {
      error "io_pins: no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# Spread pins evenly over the free tracks of one layer along one edge
# Edges are north, south, east and west; from and to are in microns along
# the edge. Reserved tracks are left free of pins.
proc place_row {names layer_name edge from to} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set layer [[[$block getDataBase] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$edge in {north south}} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set reserved {}
  if {$layer_name in $::reserved_layers} {
    set reserved [reserved_tracks $layer_name]
  }
  set free {}
  foreach track [lsort -integer $tracks] {
    if {$track >= $from * $dbu && $track <= $to * $dbu && $track ni $reserved} {
      lappend free $track
    }
  }
  set count [llength $names]
  if {$count > [llength $free]} {
    error "io_pins: $count pins do not fit on $layer_name between $from and $to um on the $edge edge"
  }
  set width [expr {double([$layer getWidth]) / $dbu}]
  set length [expr {8 * $width}]
  set step [expr {double([llength $free]) / $count}]
  set index 0
  foreach name $names {
    set track [lindex $free [expr {int(($index + 0.5) * $step)}]]
    set along [expr {double($track) / $dbu}]
    switch $edge {
      north { set location [list $along [expr {double([$die yMax]) / $dbu - $length / 2}]]; set size [list $width $length] }
      south { set location [list $along [expr {double([$die yMin]) / $dbu + $length / 2}]]; set size [list $width $length] }
      east  { set location [list [expr {double([$die xMax]) / $dbu - $length / 2}] $along]; set size [list $length $width] }
      west  { set location [list [expr {double([$die xMin]) / $dbu + $length / 2}] $along]; set size [list $length $width] }
    }
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size
    incr index
  }
}

# Find the columns from the SRAM sizes that the floorplan uses
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set store_width [expr {double([[[$block getDataBase] findMaster fakeram7_64x256] getWidth]) / $dbu}]
set data_width [expr {double([[[$block getDataBase] findMaster fakeram_256x128] getWidth]) / $dbu}]
set store_east [expr {$core_x0 + $store_width + 2}]
set table_west [expr {$core_x1 - 4 * $data_width - 2 * 9.0 - 2}]
set keys_west [expr {$core_x1 - $store_width - 2}]

# ClientHello stream and entry install side by side over the centre column
# The table's SRAMs reach the north edge, so install pins over them would
# crowd their buffers and first registers into the two 9 um channels.
set hello_ports [ports ch_valid ch_ready ch_first ch_last ch_type* ch_ctx* ch_bytes* ch_data*]
set install_ports [ports ins_valid ins_ready ins_data*]
set split [expr {$store_east + ($table_west - $store_east) * [llength $hello_ports] \
  / ([llength $hello_ports] + [llength $install_ports])}]
place_row $hello_ports M5 north $store_east [expr {$split - 0.5}]
place_row $install_ports M5 north [expr {$split + 0.5}] $table_west

# Verdict, ring, resets and ring clock along the south, clear of the SRAMs
set south_middle [expr {($store_east + $keys_west) / 2}]
place_row [ports vd_valid vd_ready vd_data*] M5 south $store_east [expr {$south_middle - 4}]
place_row [ports rst_n ring_rst_n ring_clk ring_in_valid ring_in* ring_out_valid ring_out*] M5 south \
  [expr {$south_middle + 4}] $keys_west

# Scan ports along the south on M7, chain by chain, over the same span
set scan_pins {}
for {set chain 0} {$chain < 17} {incr chain} {
  lappend scan_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_row [concat [ports scan_en] $scan_pins] M7 south $store_east $keys_west

# Record bus in the corridor, west in and east out on M6, bit for bit level
lassign $::env(RECORD_CORRIDOR) corridor_y0 corridor_y1
place_row [ports rec_in_data* rec_in_side*] M6 west $corridor_y0 $corridor_y1
place_row [ports rec_out_data* rec_out_side*] M6 east $corridor_y0 $corridor_y1

# Core clock at the middle of the west edge
set middle [expr {(double([$die yMin]) + [$die yMax]) / 2 / $dbu}]
place_row [ports clk] M6 west [expr {$middle - 0.5}] [expr {$middle + 0.5}]

# Check that every port has its place
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    error "io_pins: [$bterm getName] has no place"
  }
}
puts "io_pins: [llength [$block getBTerms]] ports placed"
