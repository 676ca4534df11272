create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the register files have a typical view only, so their delays get 10% at every corner
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_*]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# functional ports
# scan_mode reaches no cell inside the slice, since every reset is synchronous and the clock gate sits at the top, so it is budgeted like the other pins instead of held
set inputs [get_ports -filter "direction == input && name != core_clk && name != scan_enable && name !~ scan_in*" *]
set outputs [get_ports -filter "direction == output && name !~ scan_out*" *]
set_input_delay {*}$outside -max 700 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 700 $outputs
set_output_delay {*}$outside -min 0 $outputs

# scan ports
# the top's scan wiring and the tester share 30% of the shift period on each side, far more than a chain end needs
set scan_inputs [get_ports {scan_enable scan_in*}]
set_input_delay {*}$outside -max 3000 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 3000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
