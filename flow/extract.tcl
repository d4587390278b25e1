# Routed wire extraction

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Give the cut layers the via resistance of the session that wrote the DEF,
# since the technology LEF has none and the DEF does not carry it
foreach {layer ohms} $::env(EXTRACT_CUTS) {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
