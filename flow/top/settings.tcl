read_sdc $::env(SDC)
source $platform/setRC.tcl

# The platform estimates clock wires at 51 ohm/um, but the tree is routed on
# M6 and M7, so its wires are estimated as M6.
set_wire_rc -clock -layer M6
set_routing_layers -signal M1-M7 -clock M6-M7

# The functional SDC holds scan enable and scan mode at 0, which keeps the
# repairs off their nets. The flow leaves them free so that both get their
# buffer trees.
unset_case_analysis [get_ports {scan_enable scan_mode}]

set_dont_use [get_lib_cells $::env(DONT_USE)]
