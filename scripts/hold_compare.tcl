# Hold at the fast corner, timed as the ECO times it

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(HOLD_COMPARE_ODB) $::env(HOLD_COMPARE_SDC)
set_propagated_clock [all_clocks]
set out_dir $::env(HOLD_COMPARE_DIR)
file mkdir $out_dir
set spef $out_dir/flow.spef

# Extract as the ECO does, or as it did before route-10 with the router's own
# extraction and the written constraints (HOLD_COMPARE_OLD=1)
set old [expr {[info exists ::env(HOLD_COMPARE_OLD)] && $::env(HOLD_COMPARE_OLD)}]
if {$old} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
} else {
  set def $out_dir/flow.def
  set cuts {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT" && [$layer getResistance] > 0} {
      lappend cuts [$layer getName] [$layer getResistance]
    }
  }
  write_def $def
  puts "hold_compare: extracting $def"
  exec env EXTRACT_DEF=$def EXTRACT_SPEF=$spef EXTRACT_CUTS=$cuts \
    openroad -no_splash -no_init -threads $::env(NUM_CORES) -exit \
    $::env(HOLD_COMPARE_FLOW_DIR)/extract.tcl >$out_dir/extract.log 2>@1
  read_spef $spef
  set ::clock_tree_built 1
  source $::env(STE_FUNC_SDC)
  unset_case_analysis [get_ports scan_en]
  read_spef $spef
}

# Write every hold endpoint of the fast corner
puts "hold_compare: worst hold at fast [format %.2f [sta::worst_slack -min -corner fast]] ps"
report_checks -path_delay min -corner fast -group_path_count 200000 -endpoint_path_count 1 \
  -format end -digits 4 > $out_dir/hold_end.rpt
puts "hold_compare: wrote $out_dir/hold_end.rpt"
