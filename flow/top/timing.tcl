source $::env(FLOW_DIR)/libs.tcl
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M6
set_routing_layers -signal M1-M7 -clock M6-M7
estimate_parasitics -placement

set reports $::env(REPORT_DIR)
report_worst_slack -max -digits 1 > $reports/7_worst_slack.txt
report_worst_slack -min -digits 1 >> $reports/7_worst_slack.txt
report_tns -digits 1 >> $reports/7_worst_slack.txt
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/7_checks_max.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/7_checks_min.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_electrical.txt
tee -quiet -file $reports/7_area.txt {report_design_area}
tee -quiet -file $reports/7_cells.txt {report_cell_usage -verbose}

# failing endpoints by unit
set units [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set unit [lindex [split [get_full_name [get_property $path endpoint]] ./] 0]
  dict incr units $unit
}
set out [open $reports/7_failing_units.txt w]
dict for {unit count} $units {
  puts $out [format "%-28s %6d" $unit $count]
}
close $out
puts [string trim [read [open $reports/7_worst_slack.txt]]]
puts [string trim [read [open $reports/7_area.txt]]]
