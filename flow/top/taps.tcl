source $::env(FLOW_DIR)/libs.tcl

tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 0 -halo_width_y 0

write_db $::env(OUT_DB)
