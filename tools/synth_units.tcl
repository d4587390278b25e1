# Cells by module of ste_top
#
# gatesyn tools/synth_units.tcl OUT_DIR SDC THREADS FILE...
#
# UNITS_TOP names another top, such as one unit alone, and UNITS_PARAMETERS
# gives its parameters as NAME=VALUE words.

lassign $argv out_dir sdc_file threads
set rtl_files [lrange $argv 3 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
file mkdir $out_dir
set_thread_count $threads

# Read the libraries, layers and cells as the synthesis of the block does
foreach vt {LVT SLVT} {
  foreach group {SIMPLE_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz
                 AO_${vt}_SS_nldm_211120.lib.gz OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[subst $group]
  }
}
set srams {fakeram7_64x256 fakeram_256x128 fakeram_256x64 fakeram7_128x64}
foreach sram $srams {
  read_liberty $lib_dir/$sram.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach sram $srams {
  read_lef $platform/lef/$sram.lef
}

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHLx* DLLx*}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Keep every module as a level, still optimizing across the levels
set_keep_hierarchy -all -across

set top ste_top
if {[info exists ::env(UNITS_TOP)]} {
  set top $::env(UNITS_TOP)
}
if {[info exists ::env(UNITS_PARAMETERS)]} {
  foreach parameter $::env(UNITS_PARAMETERS) {
    read_rtl -parameter $parameter
  }
}
read_rtl -top $top {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# The effort of tools/synth.tcl, so that the total equals the flat synthesis
synthesize -effort high
report_results
write_netlist $out_dir/$top.v
report_cell_usage > $out_dir/cells_by_module.rpt
report_cell_usage -flat > $out_dir/cells.rpt
