# Hand-off views of the routed block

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

# Write the abstract once, from the slow session
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/ste_top.lef
  puts "views: wrote $out/ste_top.lef"
}
