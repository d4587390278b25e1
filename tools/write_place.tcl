# Placed views for other tools

# Only the placer reads its own database, so the placed design leaves it as
# DEF and Verilog.
read_db $::env(PLACE_ODB)
write_def $::env(PLACE_OUT)/ste_top.def
write_verilog $::env(PLACE_OUT)/ste_top.v
