# Tap and end cells

# Rows are cut a keep-out away from the SRAMs, and every piece of row gets
# taps at its ends and at most 25 um apart.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# Check that no piece of row, however short, is left without a tap
set block [ord::get_db_block]
set taps [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq [[$block getDataBase] findMaster $::env(TAP_CELL_NAME)]} {
    dict lappend taps [[$inst getBBox] yMin] [[$inst getBBox] xMin]
  }
}
set untapped 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set tapped 0
  if {[dict exists $taps [$box yMin]]} {
    foreach x [dict get $taps [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set tapped 1
        break
      }
    }
  }
  if {!$tapped} {
    incr untapped
  }
}
if {$untapped} {
  error "tapcell: $untapped pieces of row have no tap"
}
puts "tapcell: every one of [llength [$block getRows]] pieces of row has a tap"
