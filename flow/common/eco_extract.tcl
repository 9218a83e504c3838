# Post-route ECO: parasitics of the routed wires

# Extraction drops the router's patches from the database, so this session writes the SPEF only, and
# the repair session reads the database untouched.
source flow/common/load_platform.tcl
read_db $::env(IN_DB)

# Extract with the one set of ASAP7 rules, which serves every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF)
if {![file exists $::env(SPEF)]} {
  error "eco_extract: wrote no $::env(SPEF)"
}
puts "eco_extract: wrote $::env(SPEF)"
