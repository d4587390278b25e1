# Power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, thin M3 straps, and the M8 and M9 mesh
# M8 straps are kept to 0.8 um, since each via stack from M3 to M8 cuts
# every M6 track under its strap. Nothing but the mesh carries power above M7.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M3 -width 0.09 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 0.8 -pitch 20.0 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 20.0 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M3}

# Space the cuts of the stacks through M6 and M7, and of the M8 to M9 vias,
# as the kit's deck wants
add_pdn_connect -grid core -layers {M3 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# M5 straps over the SRAMs take their M4 pins up to the mesh
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram.*} \
  -halo "$::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)"
add_pdn_stripe -grid sram -layer M5 -width 0.12 -pitch 5.4 -offset 1.2
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch 0.078
