upf_version 2.1

# supplies
create_supply_port VDD_AON -direction in
create_supply_port VDD_SW -direction in
create_supply_port VSS -direction in
create_supply_net VDD_AON
create_supply_net VDD_SW
create_supply_net VSS
connect_supply_net VDD_AON -ports VDD_AON
connect_supply_net VDD_SW -ports VDD_SW
connect_supply_net VSS -ports VSS

# domains
set slices {u_slice_0 u_slice_1 u_slice_2 u_slice_3 u_slice_4 u_slice_5 u_slice_6 u_slice_7}

create_power_domain PD_AON -elements {.}
create_power_domain PD_SW -elements $slices
set_domain_supply_net PD_AON -primary_power_net VDD_AON -primary_ground_net VSS
set_domain_supply_net PD_SW -primary_power_net VDD_SW -primary_ground_net VSS

foreach slice $slices {
  connect_supply_net VDD_SW -ports $slice/VDD
  connect_supply_net VSS -ports $slice/VSS
}

# supply states
# VDD_SW is switched by the board regulator under pwr_req and pwr_good, so
# there is no power switch on the die.
add_port_state VDD_AON -state {on 0.70}
add_port_state VDD_SW -state {on 0.70} -state {off off}
add_port_state VSS -state {ground 0.00}
create_pst block_states -supplies {VDD_AON VDD_SW VSS}
add_pst_state slices_on -pst block_states -state {on on ground}
add_pst_state slices_off -pst block_states -state {on off ground}

# isolation
# The clamps are AND2 cells instantiated in the RTL (shp_clamp), one a slice
# pin, so every strategy names its cells with -instance and none is inserted.
# Bit i of a clamp carries bit i of the concatenation in the RTL, whose
# fields are listed here from the most significant end. Instance names are
# those of the netlist, in which the top is flattened.
proc clamp_pairs {clamp slice fields} {
  set bit -1
  foreach {name width} $fields {
    incr bit $width
  }
  set pairs {}
  foreach {name width} $fields {
    for {set index [expr {$width - 1}]} {$index >= 0} {incr index -1} {
      set port [expr {$width == 1 ? "$slice/$name" : "$slice/$name\[$index\]"}]
      lappend pairs [list "$clamp.g_bit\[$bit\].u_and" $port]
      incr bit -1
    }
  }
  return $pairs
}

set input_fields {
  rst_n 1 dbt_valid 1 dbt_queue 9 dbt_group 4 dbt_length 14 tick_now 16 grp_eligible 16 pop_credit 1
  cfg_req_valid 1 cfg_req_write 1 cfg_req_select 2 cfg_req_index 9 cfg_req_data 64
  flush 1 scan_enable 1 scan_mode 1 scan_in 4
}
set output_fields {
  dbt_credit 1 pop_valid 1 pop_queue 9 pop_due 16 cfg_rsp_valid 1 cfg_rsp_data 64 scan_out 4
}
set status_fields {
  idle 1 init_done 1
}

foreach group {input output status} {
  set instances($group) {}
  set elements($group) {}
}
foreach slice $slices {
  set number [string range $slice end end]
  lappend instances(input) {*}[clamp_pairs u_clamp_in_$number $slice $input_fields]
  lappend instances(output) {*}[clamp_pairs u_clamp_out_$number $slice $output_fields]
  lappend instances(status) {*}[clamp_pairs u_clamp_status_$number $slice $status_fields]
}
foreach group {input output status} {
  foreach pair $instances($group) {
    lappend elements($group) [lindex $pair 1]
  }
}

# slice inputs are held low while the slices are off
set_isolation iso_slice_inputs -domain PD_SW -elements $elements(input) \
  -applies_to inputs -clamp_value 0 -location parent \
  -isolation_signal input_clamp_enable -isolation_sense low \
  -instance $instances(input)

# idle and init_done open with the slice reset, the other outputs after init_done
set_isolation iso_slice_outputs -domain PD_SW -elements $elements(output) \
  -applies_to outputs -clamp_value 0 -location parent \
  -isolation_signal data_clamp_enable -isolation_sense low \
  -instance $instances(output)

set_isolation iso_slice_status -domain PD_SW -elements $elements(status) \
  -applies_to outputs -clamp_value 0 -location parent \
  -isolation_signal status_clamp_enable -isolation_sense low \
  -instance $instances(status)
