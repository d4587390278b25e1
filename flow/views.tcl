# Hand-off views of the routed block

source [file join [file dirname [info script]] tracks.tcl]

# Each session loads one corner alone. With both loaded, the fast timing
# view would take the slow corner's clock-to-output delays.
set corner $::env(VIEW_CORNER)
set out $::env(VIEW_DIR)
puts "views: corner $corner"
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb

# Read the constraints without the port drivers, which the chip supplies
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Extract the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/ste_top_$corner.spef
read_spef $out/ste_top_$corner.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Write the timing view without the clock source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ste_top_$corner -cell_name ste_top $out/ste_top_$corner.lib
puts "views: wrote $out/ste_top_$corner.lib and ste_top_$corner.spef"

if {$corner eq "slow"} {
  # Write the netlist with supply pins, every cell included
  write_verilog -include_pwr_gnd $out/ste_top_pg.v
  puts "views: wrote $out/ste_top_pg.v"

  # Drop the reserved-track blockages, which kept the block's own router off
  # the tracks that the chip now routes on
  set block [ord::get_db_block]
  set tech [[$block getDataBase] getTech]
  set dropped 0
  foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] in $::reserved_layers} {
      odb::dbObstruction_destroy $obstruction
      incr dropped
    }
  }
  puts "views: dropped $dropped reserved-track blockages on [join $::reserved_layers {, }]"

  # Close every layer below the reserved ones over the whole block, since the
  # chip never routes there
  set die [$block getDieArea]
  set lowest [[$tech findLayer [lindex $::reserved_layers 0]] getRoutingLevel]
  foreach layer [$tech getLayers] {
    if {[$layer getType] in {ROUTING IMPLANT} && [$layer getRoutingLevel] < $lowest} {
      odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    }
  }

  # Leave the M9 straps to the supply pins alone. The abstract writer would
  # otherwise also list each strap and its vias as an M9 obstruction over the
  # pin that the chip connects to.
  set dropped 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          set top [[$via getTopLayer] getName]
        } else {
          set top [[$sbox getTechLayer] getName]
        }
        if {$top eq "M9"} {
          odb::dbSBox_destroy $sbox
          incr dropped
        }
      }
    }
  }
  puts "views: left $dropped M9 shapes out of the obstructions"

  # Write the abstract from the shapes themselves, so that the reserved
  # layers and M8 are obstructed only where the block has metal
  write_abstract_lef -bloat_factor 0 $out/ste_top.lef
  puts "views: wrote $out/ste_top.lef"
}
