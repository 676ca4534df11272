source $::env(FLOW_DIR)/libs.tcl
read_sdc $::env(SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

set reports $::env(REPORT_DIR)
report_worst_slack -max > $reports/worst_slack.txt
report_tns > $reports/tns.txt
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $reports/checks_max.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/checks_min.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt

report_design_area
foreach file {worst_slack tns} {
  puts [string trim [read [open $reports/$file.txt]]]
}
