set reports $::env(BUILD_DIR)/reports
file mkdir $reports
set summary $reports/${stage}_summary.rpt
file delete $summary

foreach command {
  {report_worst_slack -max -digits 1}
  {report_worst_slack -min -digits 1}
  {report_tns -digits 1}
  {report_wns -digits 1}
  {report_design_area}
  {report_check_types -max_slew -max_capacitance -max_fanout -violators}
} {
  tee -append -file $summary $command
}
tee -quiet -file $reports/${stage}_setup.rpt \
  {report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout input_pins} -digits 1}
tee -quiet -file $reports/${stage}_hold.rpt \
  {report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1}
tee -quiet -file $reports/${stage}_cells.rpt {report_cell_usage -verbose}
