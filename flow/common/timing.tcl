read_sdc $::env(SDC_FILE)

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The macros have a typical view only, so their delays get 10% either way.
foreach name $::env(MACRO_NAMES) {
  set cells [get_lib_cells -quiet */$name]
  if {[llength $cells]} {
    set_timing_derate -early -cell_delay 0.90 $cells
    set_timing_derate -late -cell_delay 1.10 $cells
  }
}

# The functional SDC holds scan enable at 0, which keeps repair_design off its
# net. The flow leaves it free so that the enable gets its buffer tree.
unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]
# In the shift mode the enable changes no earlier than core_clk's mean arrival
# at the registers, as the shift SDCs say. That minimum alone gives the
# enable's paths their hold repair here, while their setup, which only the
# 10 ns shift period has to meet, stays untimed at the functional period.
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports $::env(SCAN_ENABLE_PORT)]

# cells the repairs leave alone
set_dont_use [get_lib_cells $::env(DONT_USE)]
