# Macro placement and the record-bus corridor

source [file join [file dirname [info script]] macro_place.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set site [[lindex [$block getRows] 0] getSite]
set row_height [expr {double([$site getHeight]) / $dbu}]
set keep_out_x $::env(MACRO_ROWS_HALO_X)
set gap [expr {2 * $row_height}]

set found [find_srams]
dict with found {}
set pairs [data_pairs $data]
set placed_srams [concat $partial $midstate $lengths $keys $tags $data]

# Stack the hash-context store down the west edge, pins facing east
# The partial-block SRAMs of a slot pair stay together at the north.
lassign [stack_down [concat $partial $midstate $lengths] $core_x0 $core_y1 $gap] store_east

# Put the resumption table against the north-east corner, 9 um channels
# inside each pair and 1 um between the backs of the pairs
set table_west [place_table $pairs $tags $core_x1 $core_y1 $gap 9.0 1.0]

# Stack the ticket-key SRAMs against the east edge at the south, pins facing west
stack_up $keys $core_x1 $core_y0 $gap

check_placed $placed_srams
keep_outs $placed_srams

# Hold the record-bus stages in the corridor across the north half
# Stage 1 sits just east of the store and stage 2 just west of the
# resumption table, so that no hop is longer than about 100 um.
record_regions [expr {$store_east + $keep_out_x}] [expr {$table_west - $keep_out_x}]
data_channels $pairs

puts "floorplan: [llength $placed_srams] SRAMs placed"
