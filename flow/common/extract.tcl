# Extraction rewrites the wires that it reads, and a database written after
# it failed the routing and GDS checks (top route record, eighth pass), so
# this session writes the SPEF alone.
read_db $::env(BUILD_DIR)/$::env(IN_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUT_SPEF)
