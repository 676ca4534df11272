source $::env(FLOW_DIR)/libs.tcl

detailed_placement
optimize_mirroring
check_placement -verbose

write_db $::env(OUT_DB)
