# Global routing preparation

source [file join [file dirname [info script]] rules.tcl]

# Set the routing layers again, since the database keeps those of the floorplan
source [file join [file dirname [info script]] fastroute.tcl]

# Repair after global routing as after the tree: setup with the delay cells
# barred, then hold alone with them freed, mending only the ends that miss.
# The stock call repairs both at once with plain buffers, and padded ends
# that already met hold (2,490 buffers for 97 failing ends from route-05).
if {[info commands stock_repair_timing_helper] eq ""} {
  rename repair_timing_helper stock_repair_timing_helper
  proc repair_timing_helper {args} {
    stock_repair_timing_helper -setup {*}$args
    set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_L]
    unset_dont_use $delay_cells
    stock_repair_timing_helper -hold {*}$::env(HOLD_REPAIR_ARGS)
    set_dont_use $delay_cells
  }
}
