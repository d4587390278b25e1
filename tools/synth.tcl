# Synthesis of ste_top
#
# gatesyn tools/synth.tcl OUT_DIR SDC THREADS FILE...

lassign $argv out_dir sdc_file threads
set rtl_files [lrange $argv 3 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
file mkdir $out_dir
set_thread_count $threads

# Read the slow corner, LVT first, then SLVT, then the SRAMs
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

# Read the layers and cells for the wire estimate
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach sram $srams {
  read_lef $platform/lef/$sram.lef
}

# Bar the cells that the layout cannot use
# Scan flops and clock gates come in by the scan swap and the RTL's wrapper,
# and DFFHQx4 is barred because it has no scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHLx* DLLx*}

# Keep every register of the RTL under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity


set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

read_rtl -top ste_top {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# Build at high effort, which on this design gave 1,028 fewer cells than
# the default for no worse estimated slack
synthesize -effort high -stages $out_dir/stages
report_results
write_netlist $out_dir/ste_top.v
report_cell_usage -flat > $out_dir/cells.rpt
report_estimate > $out_dir/estimate.rpt

# Report the Vt mix of the standard cells
set total 0
set slvt 0
foreach cell [get_cells *] {
  set name [get_property $cell ref_name]
  if {![string match *_ASAP7_75t_* $name]} continue
  incr total
  if {[string match *_ASAP7_75t_SL $name]} { incr slvt }
}
set share [expr {$total ? 100.0 * $slvt / $total : 0.0}]
set report [open $out_dir/vt_mix.rpt w]
puts $report [format "standard cells %d, SLVT %d (%.1f%%)" $total $slvt $share]
close $report
puts [format "synth: %d standard cells, %d SLVT (%.1f%%)" $total $slvt $share]
