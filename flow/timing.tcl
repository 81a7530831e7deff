source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/placed_timing.rpt
report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_design_area >> $report

# worst late ends at the slow corner, then the worst data paths in full
report_checks -path_delay max -scenes slow -group_path_count 20 -sort_by_slack -format end >> $report
set data_pins [get_pins -hierarchical */D]
report_checks -path_delay max -scenes slow -to $data_pins -group_path_count 20 -sort_by_slack -format end >> $report
report_checks -path_delay max -scenes slow -to $data_pins -group_path_count 5 -sort_by_slack \
  -fields {fanout capacitance slew input_pins} -digits 3 >> $report
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format end >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_failing_paths -format tsv -bits -slack_max 0.5 -max_count 200 -file $::env(REPORTS_DIR)/placed_paths.tsv
