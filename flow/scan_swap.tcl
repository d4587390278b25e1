# Scan flop swap

# Replace every flop by the mux-scan flop of the same drive and threshold
# voltage, keeping its name, place and connections. The scan enable goes to
# scan_en, and the scan input is left open until the chains are stitched.
set block [ord::get_db_block]
set db [$block getDataBase]
set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
  set scan_en [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_en
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    if {[regexp {^(DFF|SDF|DHL|DLL)} $master_name]} {
      lappend kept "[$inst getName] ($master_name)"
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "scan_swap: no scan flop for $master_name"
  }

  # Note the old flop's nets and place
  set name [$inst getName]
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set status [$inst getPlacementStatus]
  set orientation [$inst getOrient]

  # Put the scan flop in its place
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_en
  if {$status ni {NONE UNPLACED}} {
    $scan setOrient $orientation
    $scan setLocation {*}$location
    $scan setPlacementStatus $status
  }
  incr swapped
}

if {[llength $kept]} {
  error "scan_swap: flops with no scan twin: [join $kept {, }]"
}
puts "scan_swap: $swapped flops are now mux-scan flops"
