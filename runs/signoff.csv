name,figure,value
slice,bench_background_debits_per_kcycle,1333
slice,bench_cycles,23221
slice,bench_reschedules_per_kcycle,2000
slice,bench_slice_debits_per_kcycle,1000
slice,bench_slice_reschedules_per_kcycle,376
slice,cell_area_um2,6618.2
slice,core_area_um2,15049.4
slice,die_area_um2,15405.8
slice,excepted_endpoints,0
slice,exceptions,1
slice,hold_slack_ns,0.006789
slice,period_ns,1.111
slice,power_mw,62.4894
slice,setup_slack_ns,0.021224
slice,synth_cells,43476
slice,timed_endpoints,37601
slice,wire_length_um,267915
