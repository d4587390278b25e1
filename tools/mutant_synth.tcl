# Synthesis of a mutant's proof wrapper
#
# gatesyn tools/mutant_synth.tcl OUT_DIR TOP THREADS FILE...

lassign $argv out_dir top threads
set rtl_files [lrange $argv 3 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
file mkdir $out_dir
set_thread_count $threads

# Read the slow corner as tools/synth.tcl does
foreach vt {LVT SLVT} {
  foreach group {SIMPLE_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz
                 AO_${vt}_SS_nldm_211120.lib.gz OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[subst $group]
  }
}

# Keep the cell and register rules of the block's synthesis
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHLx* DLLx*}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

read_rtl -top $top {*}$rtl_files

# Build against the core clock, 1176 ps in the library's unit. The wrapper has
# no SDC of its own, and only the function matters to the proof.
synthesize -effort high -period 1176 -stages $out_dir/stages
report_results
write_netlist $out_dir/$top.v
