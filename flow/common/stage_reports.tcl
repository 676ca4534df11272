set reports $::env(BUILD_DIR)/reports
file mkdir $reports
set summary $reports/${stage}_summary.rpt
file delete $summary

foreach corner {SS FF} {
  foreach side {max min} {
    tee -append -file $summary "report_checks -path_delay $side -scenes $corner -format slack_only -digits 1"
  }
}
foreach command {
  {report_tns -digits 1}
  {report_design_area}
  {report_clock_skew -digits 1}
  {report_check_types -max_slew -max_capacitance -max_fanout -violators}
} {
  tee -append -file $summary $command
}
tee -quiet -file $reports/${stage}_setup.rpt \
  {report_checks -path_delay max -scenes SS -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1}
tee -quiet -file $reports/${stage}_hold.rpt \
  {report_checks -path_delay min -scenes FF -group_path_count 10 -fields {slew cap fanout} -digits 1}
