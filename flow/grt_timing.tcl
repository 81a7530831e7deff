source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
estimate_parasitics -global_routing

# Only data pins count: the flow's constraints have no mode, so its paths from scan_mode into the
# resets and from scan_en into the scan enables are not the sign-off's.
set report $::env(REPORTS_DIR)/grt_timing.rpt
set data_pins [get_pins -hierarchical */D]
set out [open $report w]
close $out

# worst data paths at the slow corner, ends and the worst in full
report_checks -path_delay max -scenes slow -to $data_pins -group_path_count 20 -sort_by_slack -format end >> $report
report_checks -path_delay max -scenes slow -to $data_pins -group_path_count 2 -sort_by_slack \
  -fields {fanout capacitance slew input_pins} -digits 3 >> $report

# SRAM reads: paths from each macro's outputs
set macros [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
if {[llength $macros] > 0} {
  set outputs [get_pins -of_objects $macros -filter "direction == output"]
  puts "grt timing: [llength $outputs] SRAM outputs"
  report_checks -path_delay max -scenes slow -from $outputs -group_path_count 8 -sort_by_slack -format end >> $report
  report_checks -path_delay max -scenes slow -from $outputs -group_path_count 1 \
    -fields {fanout capacitance slew input_pins} -digits 3 >> $report
}

# the sample broadcast into each partition, where the partitions are blocks
set partitions [get_cells -quiet -filter "ref_name == potoo_corr"]
foreach partition $partitions {
  set pins [get_pins -quiet "[get_full_name $partition]/smp_*"]
  report_checks -path_delay max -scenes slow -to $pins -group_path_count 4 -sort_by_slack -format end >> $report
}
if {[llength $partitions] > 0} {
  report_checks -path_delay max -scenes slow -to [get_pins -quiet "u_corr0/smp_*"] -group_path_count 1 \
    -fields {fanout capacitance slew input_pins} -digits 3 >> $report
}

# hold at the fast corner
report_checks -path_delay min -scenes fast -to $data_pins -group_path_count 10 -sort_by_slack -format end >> $report
