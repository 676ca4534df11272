create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name fab_clk -period 10000 [get_ports fab_clk]
set_clock_uncertainty -setup 75 [get_clocks fab_clk]
set_clock_uncertainty -hold 10 [get_clocks fab_clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# scan_mode is high for the whole test, so only the test paths of the clamp, reset and synchronizer bypasses are timed
set_case_analysis 1 [get_ports scan_mode]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# core_clk ports
set core [at_mean_arrival core_clk]

set debit_inputs [get_ports -filter "direction == input" dbt*]
set_input_delay {*}$core -max 500 $debit_inputs
set_input_delay {*}$core -min 0 $debit_inputs
set_output_delay {*}$core -max 445 [get_ports {dbt*_ready pop*}]
set_output_delay {*}$core -min 0 [get_ports {dbt*_ready pop*}]

set_input_delay {*}$core -max 555 [get_ports rxb_in_*]
set_input_delay {*}$core -min 0 [get_ports rxb_in_*]
set_output_delay {*}$core -max 555 [get_ports rxb_out_*]
set_output_delay {*}$core -min 0 [get_ports rxb_out_*]

# fab_clk ports
set fabric [at_mean_arrival fab_clk]

set_input_delay {*}$fabric -max 1250 [get_ports -filter "direction == input" ahb_*]
set_input_delay {*}$fabric -min 0 [get_ports -filter "direction == input" ahb_*]
set_output_delay {*}$fabric -max 1250 [get_ports -filter "direction == output" ahb_*]
set_output_delay {*}$fabric -min 0 [get_ports -filter "direction == output" ahb_*]

# scan ports
# the tester takes 30% of the shift period on each side, and the first and last flop of a chain need far less than the rest
set core_scan_in [get_ports -filter "name != scan_in\[36\]" scan_in*]
set core_scan_out [get_ports -filter "name != scan_out\[36\]" scan_out*]
set_input_delay {*}$core -max 3000 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 3000 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$fabric -max 3000 [get_ports scan_in\[36\]]
set_input_delay {*}$fabric -min 0 [get_ports scan_in\[36\]]
set_output_delay {*}$fabric -max 3000 [get_ports scan_out\[36\]]
set_output_delay {*}$fabric -min 0 [get_ports scan_out\[36\]]

# scan_enable is driven by the tester, which gives both clocks in this mode at one 10 ns period and one phase; its timing
# is referred to a tester clock that reaches the pins with core_clk's mean arrival at the registers, as the other ports'
# budgets are, so its paths to the flops of either clock are timed against the shift period and not bounded as a crossing
create_clock -name scan_tester_clk -period 10000
set_clock_latency -source [mean_clock_arrival core_clk] [get_clocks scan_tester_clk]
set_input_delay -clock scan_tester_clk -max 3000 [get_ports scan_enable]
set_input_delay -clock scan_tester_clk -min 0 [get_ports scan_enable]

# regulator handshake
# pwr_good comes from the board regulator with no clock and is taken in by shp_sync
set_max_delay 1000 -ignore_clock_latency -from [get_ports pwr_good]
# the synchronizer removes any hold relation to pwr_good
set_false_path -hold -from [get_ports pwr_good]

# resets
# core_rst_n clears the reset synchronizers of both clocks asynchronously, and each releases it through its own two flops
set_max_delay 1000 -ignore_clock_latency -from [get_ports core_rst_n]
# the release is synchronized, so removal from core_rst_n is not checked
set_false_path -hold -from [get_ports core_rst_n]
# fab_rst_n clears the reset synchronizers of both clocks asynchronously, and each releases it through its own two flops
set_max_delay 1000 -ignore_clock_latency -from [get_ports fab_rst_n]
# the release is synchronized, so removal from fab_rst_n is not checked
set_false_path -hold -from [get_ports fab_rst_n]

# core_clk and fab_clk crossings
# the AHB acknowledge toggle and the read data that it qualifies reach fab_clk through a synchronizer, so these paths are bounded to one core cycle instead of timed against an edge
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
# the synchronizers in fab_clk remove any hold relation to core_clk
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
# the AHB request toggle and the address and write data that it qualifies reach core_clk the same way
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
# the synchronizers in core_clk remove any hold relation to fab_clk
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
