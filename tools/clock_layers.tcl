# Clock layers for the router

# Hold every clock net above the last buffer level to M6 and M7 with laypnr's
# own set_net_routing. The layer range of set_routing_layers -clock alone left
# 329 shapes on M4 and M5 on 49 such nets beyond the pin stubs. Then run the
# stage's own hook, which STAGE_HOOK names.
set block [ord::get_db_block]
set upper {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[regexp {^(BUF|INV|CKINV|ICG)} [[[$iterm getInst] getMaster] getName]]} {
      lappend upper [$net getName]
      break
    }
  }
}
set_net_routing -layers M6-M7 [get_nets $upper]
puts "clock_layers: [llength $upper] clock nets above the last buffer level held to M6 and M7"

source $::env(STAGE_HOOK)
