set build $::env(BUILD_DIR)
source flow/common/libraries.tcl
read_db $build/3_taps.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# standard cell grid
# The M5 straps are the slice's supply pins, which the top joins from above.
# They also feed the register files' M4 supply pins where they cross them. At
# a pitch of 2.976 um the static drop reached 0.72% against 0.5% at the west
# register files' pins, between the straps (slice sign-off record), so the
# straps stand at half that pitch, which halves the run along those pins.
define_pdn_grid -name core -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 1.488 -offset 1.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# macros
# The register files have their supply on M4, reached from the M5 straps
# that cross them.
define_pdn_grid -name macros -macro -cells $::env(MACRO_NAMES) -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/4_pdn.odb
