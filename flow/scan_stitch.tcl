# Scan chain stitching

# Sixteen chains run on clk and one on ring_clk, each on one clock, so no
# lockup latch is needed. The flops are ordered by their places after global
# placement, and again after the clock tree, when flops that share a clock net
# follow each other so that few links cross between leaves of the tree. A
# synchronizer's first stage is always followed by its second stage, which
# takes its scan input from its own data input, so the first stage keeps a
# single load and no chain ends on it.
set block [ord::get_db_block]
set chains_on_clk 16
set ring_chain 16
set asynchronous_ports {rst_n ring_rst_n}
set tree_fanout 32
set tree_buffer BUFx4f_ASAP7_75t_L

# Return the driver of a net: an output pin, a port, or NULL
proc driver_of {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return NULL
}

# Return the first driver behind a net that is not a buffer or an inverter
proc source_of {net} {
  set driver [driver_of $net]
  while {$driver ne "NULL" && [$driver getTypeName] eq "dbITerm"} {
    set master [[$driver getInst] getMaster]
    if {![regexp {^(BUF|INV|HB)} [$master getName]]} break
    set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
  }
  return $driver
}

# Return the clock port that reaches a flop, through clock gates and buffers
proc clock_of {inst} {
  set driver [driver_of [[$inst findITerm CLK] getNet]]
  while {$driver ne "NULL" && [$driver getTypeName] eq "dbITerm"} {
    set gate [$driver getInst]
    set master_name [[$gate getMaster] getName]
    if {[string match ICG* $master_name]} {
      set driver [driver_of [[$gate findITerm CLK] getNet]]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master_name]} {
      set driver [driver_of [[$gate findITerm A] getNet]]
    } else {
      error "scan_stitch: the clock of [$inst getName] comes from [$gate getName] ($master_name)"
    }
  }
  if {$driver eq "NULL"} {
    error "scan_stitch: [$inst getName] has no clock"
  }
  return [$driver getName]
}

# Return the net on an output pin, made if the pin is open
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

# Return a port's net, made if the port is open
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# Return the place of an instance or a port, in database units
proc place_of {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order one half of a strip along y, keeping the flops of one clock net together
proc order_half {members decreasing} {
  set groups [dict create]
  foreach member $members {
    dict lappend groups [[[lindex $member 2 0] findITerm CLK] getNet] $member
  }
  set keyed {}
  dict for {net group} $groups {
    set ys [lmap member $group {lindex $member 1}]
    set centre [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    foreach member $group {
      lappend keyed [list $centre [lindex $member 1] $member]
    }
  }
  set direction [expr {$decreasing ? "-decreasing" : "-increasing"}]
  set sorted [lsort -integer $direction -index 0 [lsort -integer $direction -index 1 $keyed]]
  return [lmap entry $sorted {lindex $entry 2}]
}

# Sort the scan flops by clock
set flops {}
set domain [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lappend flops $inst
  dict set domain $inst [clock_of $inst]
}

# Find the synchronizers' first stages and the stages behind them
set first_stage [dict create]
foreach inst $flops {
  set source [source_of [[$inst findITerm D] getNet]]
  if {$source eq "NULL"} continue
  if {[$source getTypeName] eq "dbBTerm"} {
    if {[$source getName] in $asynchronous_ports} {
      dict set first_stage $inst 1
    }
  } elseif {[dict exists $domain [$source getInst]]
            && [dict get $domain [$source getInst]] ne [dict get $domain $inst]} {
    dict set first_stage $inst 1
  }
}
set second_stage [dict create]
foreach inst $flops {
  set source [source_of [[$inst findITerm D] getNet]]
  if {$source eq "NULL" || [$source getTypeName] ne "dbITerm"} continue
  set previous [$source getInst]
  if {[dict exists $first_stage $previous] && ![dict exists $second_stage $previous]} {
    dict set second_stage $previous $inst
  }
}
puts "scan_stitch: [dict size $second_stage] synchronizers kept in one piece"
dict for {inst unused} $first_stage {
  if {![dict exists $second_stage $inst]} {
    error "scan_stitch: synchronizer stage [$inst getName] has no second stage"
  }
}

# Make units of single flops and of synchronizer pairs
set units [dict create]
set paired [dict create]
dict for {first second} $second_stage {
  dict set paired $second 1
}
foreach inst $flops {
  if {[dict exists $paired $inst]} continue
  set unit [list $inst]
  if {[dict exists $second_stage $inst]} {
    lappend unit [dict get $second_stage $inst]
  }
  dict lappend units [dict get $domain $inst] [list {*}[place_of $inst] $unit]
}
if {[lsort [dict keys $units]] ne {clk ring_clk}} {
  error "scan_stitch: flops on clocks [dict keys $units], not clk and ring_clk"
}

# Share the clk flops into strips from west to east, one chain each
# Each chain runs north on the west half of its strip and back south on the
# east half, so that it starts and ends near its pins on the south edge.
set clk_units [lsort -integer -index 0 [dict get $units clk]]
set clk_flops 0
foreach unit $clk_units {
  incr clk_flops [llength [lindex $unit 2]]
}
set pins_by_x {}
for {set chain 0} {$chain < $chains_on_clk} {incr chain} {
  lappend pins_by_x [list [lindex [place_of [$block findBTerm "scan_in\[$chain\]"]] 0] $chain]
}
set chain_of_strip [lmap pin [lsort -integer -index 0 $pins_by_x] {lindex $pin 1}]
set orders [dict create]
set strip 0
set strip_units {}
set strip_flops 0
set counted 0
foreach unit $clk_units {
  lappend strip_units $unit
  incr strip_flops [llength [lindex $unit 2]]
  incr counted [llength [lindex $unit 2]]
  if {$counted >= ($strip + 1) * $clk_flops / $chains_on_clk || $counted == $clk_flops} {
    set middle [lindex [lindex $strip_units [expr {[llength $strip_units] / 2}]] 0]
    set west {}
    set east {}
    foreach member $strip_units {
      if {[lindex $member 0] < $middle} {
        lappend west $member
      } else {
        lappend east $member
      }
    }
    set order [concat [order_half $west 0] [order_half $east 1]]
    dict set orders [lindex $chain_of_strip $strip] [lmap member $order {lindex $member 2}]
    incr strip
    set strip_units {}
    set strip_flops 0
  }
}

# Order the ring_clk flops by nearest neighbour from the chain's scan input
set left [dict get $units ring_clk]
lassign [place_of [$block findBTerm "scan_in\[$ring_chain\]"]] x y
set order {}
while {[llength $left]} {
  set best 0
  set best_distance -1
  set index 0
  foreach member $left {
    set distance [expr {abs([lindex $member 0] - $x) + abs([lindex $member 1] - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  set member [lindex $left $best]
  lassign $member x y
  lappend order [lindex $member 2]
  set left [lreplace $left $best $best]
}
dict set orders $ring_chain $order

# Connect each chain from its scan input through its flops to its scan output
set chain_lines {}
dict for {chain order} $orders {
  set net [port_net "scan_in\[$chain\]"]
  set length 0
  foreach unit $order {
    set scan_input [[lindex $unit 0] findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    if {[llength $unit] == 2} {
      set second [lindex $unit 1]
      [$second findITerm SI] disconnect
      [$second findITerm SI] connect [[$second findITerm D] getNet]
    }
    set net [output_net [lindex $unit end] QN]
    incr length [llength $unit]
  }

  # Take the scan output, or the port buffer in front of it, off its tie cell,
  # or off the flop that ended the chain before
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set load $bterm
  set old_net [$bterm getNet]
  set driver [driver_of $old_net]
  while {$driver ne "NULL" && [$driver getTypeName] eq "dbITerm"
         && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
    set load [[$driver getInst] findITerm A]
    set old_net [$load getNet]
    set driver [driver_of $old_net]
  }
  if {$driver eq "NULL" || [$driver getTypeName] ne "dbITerm"
      || ![regexp {^(TIE|SDFH)} [[[$driver getInst] getMaster] getName]]} {
    error "scan_stitch: scan_out\[$chain\] is neither tied off nor the end of a chain"
  }
  $load disconnect
  $load connect $net
  if {[string match TIE* [[[$driver getInst] getMaster] getName]]
      && [llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $old_net
  }
  puts "scan_stitch: chain $chain on [dict get $domain [lindex $order 0 0]], $length flops"
  set names {}
  foreach unit $order {
    foreach inst $unit {
      lappend names [$inst getName]
    }
  }
  lappend chain_lines "$chain [join $names { }]"
}

# Write the chain list for the scan shift simulation, flops from scan_in on
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $chain_file [join $chain_lines "\n"]
close $chain_file
puts "scan_stitch: chain list written to $::env(RESULTS_DIR)/scan_chains.txt"

# Remove buffers that a new order left without loads
set removed 1
set unloaded 0
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    if {[llength [$output getBTerms]] || [llength [$output getITerms]] > 1} continue
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    set removed 1
    incr unloaded
  }
}
if {$unloaded} {
  puts "scan_stitch: $unloaded buffers left without loads removed"
}
if {[info exists ::scan_restitch] && $::scan_restitch} {
  return
}

# Build a buffer tree on the scan enable, clustering its loads by place
# Loads are split in halves across the longer side until each group is
# small enough for one buffer, and the buffers then form the next level.
proc split_loads {loads fanout} {
  if {[llength $loads] <= $fanout} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set index [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
  set sorted [lsort -integer -index $index $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $fanout] \
            [split_loads [lrange $sorted $half end] $fanout]]
}

# Walk the scan enable's buffers and inverters from the port, and split each
# net that still drives more loads than one buffer should
set buffer_master [[$block getDataBase] findMaster $tree_buffer]
set buffers 0
set tree_cells 0
set widest 0
set nets [list [port_net scan_en]]
while {[llength $nets]} {
  set enable_net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set loads {}
  foreach iterm [$enable_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      lappend nets [[$inst findITerm Y] getNet]
      incr tree_cells
    }
    lappend loads [list $iterm {*}[place_of $inst]]
  }
  set widest [expr {max($widest, min([llength $loads], $tree_fanout))}]
  while {[llength $loads] > $tree_fanout} {
    set next {}
    foreach group [split_loads $loads $tree_fanout] {
      set buffer [odb::dbInst_create $block $buffer_master "scan_en_buffer_$buffers"]
      set net [odb::dbNet_create $block "scan_en_tree_$buffers"]
      set x 0
      set y 0
      foreach load $group {
        [lindex $load 0] disconnect
        [lindex $load 0] connect $net
        incr x [lindex $load 1]
        incr y [lindex $load 2]
      }
      set x [expr {$x / [llength $group]}]
      set y [expr {$y / [llength $group]}]
      [$buffer findITerm Y] connect $net
      [$buffer findITerm A] connect $enable_net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend next [list [$buffer findITerm A] $x $y]
      incr buffers
    }
    set loads $next
  }
}
global_connect
puts "scan_stitch: scan_en drives a tree of [expr {$tree_cells + $buffers}] buffers ($buffers added here), at most $widest loads a net"
