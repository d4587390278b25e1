# Reset release margin

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "reset_release: $message"
}

proc figure {name value} {
  puts "FIGURE $name $value"
  flush stdout
}

proc ps {value} {
  format %.1f $value
}

proc finish {} {
  if {[llength $::failures]} {
    puts "FAIL reset_release $::label"
    exit 1
  }
  puts "PASS reset_release $::label"
  exit 0
}

set label "?"
if {[catch {
  set corner $::env(CORNER)
  set grade $::env(GRADE)
  set label "$grade $corner"
  set suffix "${grade}_[string tolower $corner]"
  foreach name {SDC_FILE NETLIST SPEF_FILE} {
    if {![file readable $::env($name)]} {
      error "$name $::env($name) cannot be read"
    }
  }

  # Read the corner's Liberty, every threshold flavour, and the SRAMs
  puts "reset_release: grade $grade, corner $corner, $::env(NETLIST)"
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set libs {}
  foreach vt {LVT SLVT RVT} {
    foreach group {SIMPLE INVBUF AO OA SEQ} {
      lappend libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
    }
  }
  lappend libs {*}[glob $lib_dir/fakeram*.lib]
  foreach lib $libs {
    read_liberty $lib
  }

  # Read the final netlist, its constraints with the tree built, and the
  # parasitics
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  read_verilog $::env(NETLIST)
  link_design ste_top
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  read_spef $::env(SPEF_FILE)
} message]} {
  fail "could not load the design: $message"
  finish
}

# Return the register pins that a port reaches through other cells
proc register_pins {port} {
  set found {}
  set nets [list [get_nets [get_full_name $port]]]
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [get_full_name $net]]} continue
    dict set seen [get_full_name $net] 1
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set instance [get_cells -of_objects $pin]
      if {[llength [get_pins -quiet -of_objects $instance -filter "is_register_clock == 1"]]} {
        lappend found $pin
        continue
      }
      foreach output [get_pins -quiet -of_objects $instance -filter "direction == output"] {
        set next [get_nets -quiet -of_objects $output]
        if {$next ni {"" NULL}} {
          lappend nets $next
        }
      }
    }
  }
  return $found
}

# Note the drivers that the parasitics leave out
set unannotated_drivers [dict create]
if {[catch {with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}} message]} {
  fail "could not list the unannotated drivers: $message"
  finish
}
foreach line [split $annotation "\n"] {
  if {[regexp {^\s+(\S+)$} $line -> pin]} {
    dict set unannotated_drivers $pin 1
  }
}

# Measure a reset pin against its synchronizer's first flop
# The release at the pin must reach the first flop, with its setup time,
# before the clock edge that follows it does. The margin is the early clock
# arrival at that flop less the late data arrival and the setup time.
proc measure {port_name clock_name suffix} {
  set port [get_ports -quiet $port_name]
  if {$port eq ""} {
    fail "no port $port_name"
    return
  }
  if {[get_clocks -quiet $clock_name] eq ""} {
    fail "the SDC defines no clock $clock_name"
    return
  }

  # Find the first flop: the only register pin behind the reset pin
  set data_pins [register_pins $port]
  if {[llength $data_pins] != 1} {
    fail "$port_name reaches [llength $data_pins] register pins, not one first flop:\
      [join [lmap pin [lrange $data_pins 0 4] {get_full_name $pin}] {, }]"
    return
  }
  set data_pin [lindex $data_pins 0]
  set flop [get_cells -of_objects $data_pin]
  set flop_name [get_full_name $flop]
  set clock_pin [get_pins -of_objects $flop -filter "is_register_clock == 1"]
  if {[llength $clock_pin] != 1} {
    fail "$flop_name behind $port_name has [llength $clock_pin] clock pins"
    return
  }
  puts "reset_release: $port_name reaches [get_full_name $data_pin] ([get_property $flop ref_name])"

  # Time the release and check that its nets carry parasitics
  set path_ends [find_timing_paths -rise_from $port -to $data_pin -path_delay max]
  if {[llength $path_ends] != 1} {
    fail "[llength $path_ends] constrained paths from $port_name rising to [get_full_name $data_pin]"
    return
  }
  set path_end [lindex $path_ends 0]
  set target [$path_end target_clk]
  if {$target eq "NULL" || [get_name $target] ne $clock_name} {
    fail "$flop_name behind $port_name is not clocked by $clock_name"
    return
  }
  foreach point [[$path_end path] pins] {
    if {[dict exists $::unannotated_drivers [get_full_name $point]]} {
      fail "$port_name: [get_full_name $point] drives a net without parasitics"
    }
  }

  # Late data arrival, setup time and early clock arrival
  set arrival [sta::time_sta_ui [$path_end data_arrival_time]]
  set setup [sta::time_sta_ui [$path_end margin]]
  set clock_early [get_property $clock_pin arrival_min_rise]
  set clock_late [get_property $clock_pin arrival_max_rise]
  foreach {name value} [list "data arrival" $arrival "setup time" $setup "clock arrival" $clock_early] {
    if {![string is double -strict $value] || abs($value) > 1e6} {
      fail "$port_name: no $name at $flop_name ($value)"
      return
    }
  }
  set margin [expr {$clock_early - ($arrival + $setup)}]
  puts "reset_release: $port_name to $flop_name: data [ps $arrival] ps + setup [ps $setup] ps against\
    $clock_name at [ps $clock_early] ps (late [ps $clock_late] ps), margin [ps $margin] ps"
  figure ${port_name}_data_ps_$suffix [ps $arrival]
  figure ${port_name}_setup_ps_$suffix [ps $setup]
  figure ${port_name}_clock_ps_$suffix [ps $clock_early]
  figure ${port_name}_margin_ps_$suffix [ps $margin]
  if {$margin <= 0} {
    fail "$port_name margin [ps $margin] ps at $flop_name is not positive"
  }
}

set resets [expr {[info exists ::env(RESETS)] ? $::env(RESETS) : {rst_n:clk ring_rst_n:ring_clk}}]
foreach entry $resets {
  lassign [split $entry :] port_name clock_name
  if {[catch {measure $port_name $clock_name $suffix} message]} {
    fail "$port_name could not be measured: $message"
  }
}

finish
