# Power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, M3 straps of each net every 3.6 um, and the M8 and
# M9 mesh. The M3 pitch puts a strap of each net into every channel between
# SRAMs and serves the record stages' port buffers, the densest current of
# the block, and the 10 um M8 pitch keeps every row within 5 um of an M3 to
# M8 stack. Together they hold the drop of each rail under 3% (see the
# specification's power grid section). Nothing but the mesh carries power
# above M7.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M3 -width 0.09 -pitch 3.6 -offset 0.9
add_pdn_stripe -grid core -layer M8 -width 0.8 -pitch 10.0 -offset 2.5
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 20.0 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M3}

# Space the cuts of the stacks through M6 and M7, and of the M8 to M9 vias,
# as the kit's deck wants. Six rows of cuts keep each landing shape on M4 and
# M6 under the deck's largest width across the layer (480 and 640 nm).
add_pdn_connect -grid core -layers {M3 M8} -cut_pitch 0.078 -max_rows 6
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# M5 straps over the SRAMs take their M4 pins up to the mesh
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram.*} \
  -halo "$::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)"
add_pdn_stripe -grid sram -layer M5 -width 0.12 -pitch 5.4 -offset 1.2
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch 0.078 -max_rows 6
