# Clock tree latency, skew and slew

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "clock_report: $message"
}

proc figure {name value} {
  puts "FIGURE $name $value"
  flush stdout
}

proc ps {value} {
  format %.1f $value
}

if {[catch {
  set corner $::env(CORNER)
  set mode $::env(MODE)
  set suffix "${mode}_[string tolower $corner]"
  set max_skew [expr {[info exists ::env(MAX_SKEW_PS)] ? $::env(MAX_SKEW_PS) : 80}]
  set max_insertion [expr {[info exists ::env(MAX_INSERTION_PS)] ? $::env(MAX_INSERTION_PS) : 350}]
  foreach name {SDC_FILE LAYOUT_DEF SPEF_FILE} {
    if {![file readable $::env($name)]} {
      error "$name $::env($name) cannot be read"
    }
  }

  # Read the corner's Liberty, every threshold flavour, and the SRAMs
  # Times are then in ps, the unit of the kit's Liberty files.
  puts "clock_report: corner $corner, mode $mode"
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

  # Read the layout
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  read_def $::env(LAYOUT_DEF)

  # Note the clock-path transition limits as the SDC sets them
  # A limit on clock objects binds their clock paths unless it names only
  # the data paths.
  set clock_slew_limit [dict create]
  rename set_max_transition sdc_set_max_transition
  proc set_max_transition {args} {
    if {"-data_path" ni $args} {
      set value [lindex [lsearch -all -inline -regexp $args {^[0-9.]+$}] 0]
      foreach object [lindex $args end] {
        if {![catch {$object period}]} {
          dict set ::clock_slew_limit [get_name $object] $value
        } elseif {"-clock_path" in $args} {
          foreach clock [get_clocks -quiet $object] {
            dict set ::clock_slew_limit [get_name $clock] $value
          }
        }
      }
    }
    uplevel 1 [list sdc_set_max_transition {*}$args]
  }

  # Read the constraints with the tree built, then the parasitics
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  read_spef $::env(SPEF_FILE)
} message]} {
  fail "could not load the design: $message"
  puts "FAIL clock_report $::env(MODE) $::env(CORNER)"
  exit 1
}

# Walk a clock's tree from its source to the register and macro clock pins
# Clock gates pass the clock on from CLK to GCLK. Any other cell that is not
# a register passes it from its input to every output.
proc clock_tree {clock} {
  set tree_pins {}
  set registers {}
  set macros {}
  set gates {}
  set on_data {}
  set nets {}
  foreach source [get_property $clock sources] {
    lappend nets [get_nets [get_full_name $source]]
  }
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [get_full_name $net]]} continue
    dict set seen [get_full_name $net] 1
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set instance [get_cells -of_objects $pin]
      set cell [get_property $instance ref_name]
      lappend tree_pins $pin
      set master [[sta::sta_to_db_inst $instance] getMaster]
      if {[$master isBlock]} {
        lappend macros $pin
        continue
      }
      if {[string match ICG* $cell]} {
        if {[get_property $pin lib_pin_name] ne "CLK"} {
          lappend on_data $pin
          continue
        }
        lappend gates $instance
      } elseif {[get_property $pin is_register_clock]} {
        lappend registers $pin
        continue
      } elseif {[llength [get_pins -quiet -of_objects $instance -filter "is_register_clock == 1"]]} {
        lappend on_data $pin
        continue
      }
      foreach output [get_pins -quiet -of_objects $instance -filter "direction == output"] {
        set next [get_nets -quiet -of_objects $output]
        if {$next ni {"" NULL}} {
          lappend tree_pins $output
          lappend nets $next
        }
      }
    }
  }
  return [list $tree_pins $registers $macros $gates $on_data]
}

# Return the least and greatest late arrival of the rising edge over pins
proc arrival_range {pins} {
  set low ""
  set high ""
  set high_pin ""
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
      fail "[get_full_name $pin] has no clock arrival"
      continue
    }
    if {$low eq "" || $arrival < $low} {
      set low $arrival
    }
    if {$high eq "" || $arrival > $high} {
      set high $arrival
      set high_pin [get_full_name $pin]
    }
  }
  return [list $low $high $high_pin]
}

# Note the drivers that the parasitics leave out
set unannotated_drivers [dict create]
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
foreach line [split $annotation "\n"] {
  if {[regexp {^\s+(\S+)$} $line -> pin]} {
    dict set unannotated_drivers $pin 1
  }
}

# Measure each clock
set expected [expr {[info exists ::env(CLOCKS)] ? $::env(CLOCKS) : {clk ring_clk}}]
foreach name $expected {
  if {[get_clocks -quiet $name] eq ""} {
    fail "the SDC defines no clock $name"
  }
}
set trees [dict create]
foreach clock [get_clocks -quiet $expected] {
  dict set trees [get_name $clock] [clock_tree $clock]
}

# Open the clock gates' scan enables for the measurement
# OpenSTA passes no rising edge through a clock gate whose scan enable is held
# at 1, as it is while shifting, so the registers behind it would have no
# arrival. The enable is set to 0, which leaves the clock's arc through the
# gate as it is.
dict for {name tree} $trees {
  foreach gate [lindex $tree 3] {
    set_case_analysis 0 [get_pins -of_objects $gate -filter "lib_pin_name == SE"]
  }
}

foreach clock [get_clocks -quiet $expected] {
  set name [get_name $clock]
  lassign [dict get $trees $name] tree_pins registers macros gates on_data
  puts "clock_report: $name reaches [llength $registers] register and [llength $macros] macro clock pins\
    through [llength $tree_pins] tree pins and [llength $gates] clock gates"
  figure ${name}_register_sinks_$suffix [llength $registers]
  figure ${name}_macro_sinks_$suffix [llength $macros]
  foreach pin [lrange $on_data 0 4] {
    fail "$name reaches a data pin, [get_full_name $pin]"
  }
  if {[llength $registers] + [llength $macros] == 0} {
    fail "$name reaches no register or macro"
    continue
  }

  # Check that the tree's nets carry parasitics
  set unannotated 0
  foreach pin $tree_pins {
    if {[get_property $pin direction] eq "output" && [dict exists $unannotated_drivers [get_full_name $pin]]} {
      incr unannotated
    }
  }
  if {$unannotated} {
    fail "$name has $unannotated tree drivers without parasitics"
  }

  # Insertion delay and skew, registers and macros apart and together
  lassign [arrival_range $registers] register_low register_high
  lassign [arrival_range $macros] macro_low macro_high
  lassign [arrival_range [concat $registers $macros]] low high high_pin
  if {$low eq ""} continue
  if {$register_low ne ""} {
    figure ${name}_register_skew_ps_$suffix [ps [expr {$register_high - $register_low}]]
  }
  if {$macro_low ne ""} {
    figure ${name}_macro_skew_ps_$suffix [ps [expr {$macro_high - $macro_low}]]
    figure ${name}_macro_latency_min_ps_$suffix [ps $macro_low]
  }
  figure ${name}_latency_min_ps_$suffix [ps $low]
  figure ${name}_insertion_ps_$suffix [ps $high]
  figure ${name}_skew_ps_$suffix [ps [expr {$high - $low}]]
  if {$high > $max_insertion} {
    fail "$name insertion delay [ps $high] ps at $high_pin is over $max_insertion ps"
  }
  if {$high - $low > $max_skew} {
    fail "$name skew [ps [expr {$high - $low}]] ps is over $max_skew ps"
  }

  # Slew at every pin of the tree
  set worst 0.0
  set worst_pin ""
  set over {}
  set limit [expr {[dict exists $clock_slew_limit $name] ? [dict get $clock_slew_limit $name] : ""}]
  foreach pin $tree_pins {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      fail "[get_full_name $pin] has no slew"
      continue
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$limit ne "" && $slew > $limit} {
      lappend over "[get_full_name $pin] [ps $slew]"
    }
  }
  figure ${name}_clock_slew_ps_$suffix [ps $worst]
  puts "clock_report: $name worst slew [ps $worst] ps at $worst_pin"
  if {$limit eq ""} {
    puts "clock_report: the SDC sets no clock-path transition limit on $name"
  } else {
    figure ${name}_clock_slew_limit_ps_$suffix [ps $limit]
    if {[llength $over]} {
      fail "$name has [llength $over] tree pins over the $limit ps clock-path limit: [join [lrange $over 0 4] {, }]"
    }
  }
}

if {[llength $failures]} {
  puts "FAIL clock_report $mode $corner"
  exit 1
}
puts "PASS clock_report $mode $corner"
exit 0
