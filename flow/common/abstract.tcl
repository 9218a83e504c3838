# LEF abstract of a level

source flow/common/load_platform.tcl
source flow/$::env(LEVEL)/settings.tcl

read_db $::env(IN_DB)

# Write the abstract
# Occupied layers are blocked whole, so the level above routes over the block only on free layers.
write_abstract_lef -bloat_occupied_layers $::env(OUT_DB)
puts "abstract: wrote $::env(OUT_DB)"
