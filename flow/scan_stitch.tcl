# Scan chain stitching

# Sixteen chains run on clk and one on ring_clk, each on one clock, so no
# lockup latch is needed. The flops are ordered by their places after global
# placement, and again after the clock tree, when each chain takes whole
# leaves of the tree so that few links cross between leaves. A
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

# Tell whether a driver is the output of a buffer or delay cell
proc is_buffer {driver} {
  return [expr {$driver ne "NULL" && [$driver getTypeName] eq "dbITerm"
                && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]}]
}

# Count the loads of a net: input pins and output ports
proc sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
      incr count
    }
  }
  return $count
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

# Return members {x y ...} in nearest-neighbour order from a place, and the
# place of the last member
proc nearest_walk {members x y} {
  set order {}
  while {[llength $members]} {
    set best 0
    set best_distance -1
    set index 0
    foreach member $members {
      set distance [expr {abs([lindex $member 0] - $x) + abs([lindex $member 1] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set member [lindex $members $best]
    lassign $member x y
    lappend order $member
    set members [lreplace $members $best $best]
  }
  return [list $order $x $y]
}

# Return the units grouped by the clock net of their first flop, each group
# as {x y units} with its centre
proc clock_groups {units} {
  set by_net [dict create]
  foreach unit $units {
    dict lappend by_net [[[lindex $unit 2 0] findITerm CLK] getNet] $unit
  }
  set groups {}
  dict for {net members} $by_net {
    set xs [lmap member $members {lindex $member 0}]
    set ys [lmap member $members {lindex $member 1}]
    lappend groups [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                      [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] $members]
  }
  return $groups
}

set clk_flops 0
foreach unit [dict get $units clk] {
  incr clk_flops [llength [lindex $unit 2]]
}
set pins_by_x {}
for {set chain 0} {$chain < $chains_on_clk} {incr chain} {
  lappend pins_by_x [list [lindex [place_of [$block findBTerm "scan_in\[$chain\]"]] 0] $chain]
}
set chain_of_strip [lmap pin [lsort -integer -index 0 $pins_by_x] {lindex $pin 1}]
set orders [dict create]

if {![info exists ::scan_restitch] || !$::scan_restitch} {
  # Share the clk flops into strips from west to east, one chain each
  # Each chain runs north on the west half of its strip and back south on the
  # east half, so that it starts and ends near its pins on the south edge.
  set clk_units [lsort -integer -index 0 [dict get $units clk]]
  set strip 0
  set strip_units {}
  set counted 0
  foreach unit $clk_units {
    lappend strip_units $unit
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
    }
  }

  # Order the ring_clk flops by nearest neighbour from the chain's scan input
  lassign [nearest_walk [dict get $units ring_clk] {*}[place_of [$block findBTerm "scan_in\[$ring_chain\]"]]] order
  dict set orders $ring_chain [lmap member $order {lindex $member 2}]
} else {
  # Note each chain's length as stitched before the tree, walking from its
  # scan input through the scan inputs that each flop's output reaches
  set lengths [dict create]
  for {set chain 0} {$chain < $chains_on_clk} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    while {$net ne "NULL"} {
      set next ""
      set nets [list $net]
      while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} continue
          set inst [$iterm getInst]
          if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            lappend nets [[$inst findITerm Y] getNet]
          } elseif {[[$iterm getMTerm] getName] eq "SI"} {
            if {$next ne "" && $next ne $inst} {
              error "scan_stitch: chain $chain reaches the scan inputs of [$next getName] and [$inst getName]"
            }
            set next $inst
          }
        }
      }
      if {$next eq ""} break
      incr length
      set net [[$next findITerm QN] getNet]
    }
    dict set lengths $chain $length
  }
  if {[tcl::mathop::+ {*}[dict values $lengths]] != $clk_flops} {
    error "scan_stitch: the clk chains hold [tcl::mathop::+ {*}[dict values $lengths]] flops before the tree, not $clk_flops"
  }

  # Share whole leaves of the tree into the strips, so that a chain leaves
  # each clock net once. Leaves go from west to east by their centres, and a
  # leaf is split only where a strip is full. Each chain keeps its length, and
  # a synchronizer pair that would overrun it goes to the next chain.
  set queue {}
  set group_index 0
  foreach group [lsort -integer -index 0 [clock_groups [dict get $units clk]]] {
    foreach unit [lsort -integer -index 0 [lindex $group 2]] {
      lappend queue [list $group_index $unit]
    }
    incr group_index
  }
  for {set strip 0} {$strip < $chains_on_clk} {incr strip} {
    set need [dict get $lengths [lindex $chain_of_strip $strip]]
    set taken [dict create]
    set left {}
    foreach entry $queue {
      lassign $entry group unit
      set size [llength [lindex $unit 2]]
      if {$need > 0 && $size <= $need} {
        dict lappend taken $group $unit
        incr need -$size
      } else {
        lappend left $entry
      }
    }
    set queue $left
    if {$need} {
      error "scan_stitch: chain [lindex $chain_of_strip $strip] is $need flops short"
    }

    # Run north through the leaves of the west half and south through those
    # of the east half, each leaf's flops by nearest neighbour
    set parts [lmap members [dict values $taken] {
      set xs [lmap member $members {lindex $member 0}]
      set ys [lmap member $members {lindex $member 1}]
      list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] $members
    }]
    set middle [lindex [lsort -integer [lmap part $parts {lindex $part 0}]] [expr {[llength $parts] / 2}]]
    set west {}
    set east {}
    foreach part $parts {
      if {[lindex $part 0] < $middle} {
        lappend west $part
      } else {
        lappend east $part
      }
    }
    set chain [lindex $chain_of_strip $strip]
    lassign [place_of [$block findBTerm "scan_in\[$chain\]"]] x y
    set order {}
    foreach part [concat [lsort -integer -index 1 $west] [lsort -integer -decreasing -index 1 $east]] {
      lassign [nearest_walk [lindex $part 2] $x $y] walked x y
      lappend order {*}[lmap member $walked {lindex $member 2}]
    }
    dict set orders $chain $order
  }

  # Order the ring_clk leaves by nearest neighbour from the chain's scan
  # input, and the flops of each leaf likewise
  lassign [place_of [$block findBTerm "scan_in\[$ring_chain\]"]] x y
  lassign [nearest_walk [clock_groups [dict get $units ring_clk]] $x $y] groups
  set order {}
  foreach group $groups {
    lassign [nearest_walk [lindex $group 2] $x $y] walked x y
    lappend order {*}[lmap member $walked {lindex $member 2}]
  }
  dict set orders $ring_chain $order
}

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
  # Walk back only through buffers that drive nothing else. A slew buffer that
  # placement put on the old end's output can also drive that flop's
  # functional loads, and moving its input would hand them to the new end.
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set load $bterm
  set old_net [$bterm getNet]
  set driver [driver_of $old_net]
  while {[is_buffer $driver] && [sink_count $old_net] == 1} {
    set load [[$driver getInst] findITerm A]
    set old_net [$load getNet]
    set driver [driver_of $old_net]
  }
  if {![is_buffer $driver] && ($driver eq "NULL" || [$driver getTypeName] ne "dbITerm"
      || ![regexp {^(TIE|SDFH)} [[[$driver getInst] getMaster] getName]])} {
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
