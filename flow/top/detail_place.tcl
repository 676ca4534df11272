source $::env(FLOW_DIR)/libs.tcl
source $::env(FLOW_DIR)/settings.tcl

detailed_placement

# setup repair on the legal placement, then legal again. scan mode is held
# at 0 again for it, as in functional use.
set_case_analysis 0 [get_ports scan_mode]
estimate_parasitics -placement
repair_timing -setup -repair_tns 100

# repair_timing leaves long nets behind its own buffers, so slew and load are
# repaired once more before the last legalization
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $::env(OUT_DB)
