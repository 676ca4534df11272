create_clock -name core_clk -period 1111 [get_ports core_clk]
set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the register files have a typical view only, so their delays get 10% at every corner
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_*]

# scan_enable is low whenever core_clk runs at speed, so the scan muxes select functional data
set_case_analysis 0 [get_ports scan_enable]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs -no_clocks]
# the flow sets writing_views while it writes the slice Liberty, because write_timing_model would count this driver into every arc and hide hold misses at the top
if {![info exists ::writing_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [get_ports core_clk]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# slice ports
# scan_mode reaches no cell inside the slice, since every reset is synchronous and the clock gate sits at the top, so it is budgeted like the other pins instead of held
set inputs [get_ports -filter "direction == input && name != core_clk && name != scan_enable" *]
set_input_delay {*}$outside -max 700 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 700 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
