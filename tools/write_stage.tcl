# Stage views for other tools

# Only laypnr reads its own database, so each stage leaves it as DEF too.
read_db $::env(STAGE_ODB)
write_def $::env(STAGE_OUT)/ste_top.def
puts "write_stage: $::env(STAGE_OUT)/ste_top.def from $::env(STAGE_ODB)"
