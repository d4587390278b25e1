# Placed timing and cell report

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# Read the slow corner, LVT and SLVT, and the SRAMs
foreach vt {LVT SLVT} {
  foreach group {SIMPLE_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz
                 AO_${vt}_SS_nldm_211120.lib.gz OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[subst $group]
  }
}
foreach sram {fakeram7_64x256 fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
  read_liberty $lib_dir/$sram.lib
}
read_db $::env(REPORT_ODB)
read_sdc $::env(REPORT_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# Setup at SS with ideal clocks
puts "report: setup at SS, ideal clocks, placement parasitics, [file tail $::env(REPORT_SDC)]"
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 1

# Cells by kind and threshold voltage
set cells 0
set slvt 0
set taps 0
set buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [$master getName]
  if {[string match TAPCELL* $name]} {
    incr taps
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
  if {[regexp {^(BUF|HB)} $name]} {
    incr buffers
  }
}
puts [format "report: %d cells (%d buffers), %d taps and end cells, SLVT %d (%.1f%%)" \
  $cells $buffers $taps $slvt [expr {100.0 * $slvt / $cells}]]
report_design_area
