set build $::env(BUILD_DIR)
source flow/common/libraries.tcl
read_db $build/2_floorplan.odb

# Rows are cut around each macro and its halo. The columns stand flush with
# the core edges, so no short row is left beside a macro without a tap.
lassign $::env(MACRO_HALO) halo_x halo_y
tapcell -distance 25 -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $halo_x -halo_width_y $halo_y

write_db $build/3_taps.odb
