upf_version 2.1

# supplies
create_supply_port VDD -direction in
create_supply_port VSS -direction in
create_supply_net VDD
create_supply_net VSS
connect_supply_net VDD -ports VDD
connect_supply_net VSS -ports VSS

# domain
create_power_domain PD_SW -elements {.}
set_domain_supply_net PD_SW -primary_power_net VDD -primary_ground_net VSS

# supply states
# VDD is VDD_SW of the top. The slice has no isolation of its own, because
# its pins are clamped in the top.
add_port_state VDD -state {on 0.70} -state {off off}
add_port_state VSS -state {ground 0.00}
create_pst slice_states -supplies {VDD VSS}
add_pst_state slice_on -pst slice_states -state {on ground}
add_pst_state slice_off -pst slice_states -state {off ground}
