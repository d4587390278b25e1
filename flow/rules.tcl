# Manufacturability rules

# Pad every cell with five or more signal pins by one site on each side
# Pins are counted in the kit's cell LEF, supply and ground left out, which
# takes in every scan flop and full adder.
set padded {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock] || ![string match CORE* [$master getType]]} continue
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins >= 5} {
      lappend padded [$master getName]
    }
  }
}
set_placement_padding -masters $padded -left 1 -right 1
puts "rules: [llength $padded] cell masters padded by one site on each side"
