# flat timing of the top with every partition copy as its own netlist and parasitics

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set report $::env(FLAT_REPORT)

source [file join [file dirname [info script]] flat_design.tcl]

set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Paths between registers and macros only: each level's sign-off judges its ports against the
# mean arrival at its own registers, which a flat analysis of both levels does not share.
proc worst_internal {side} {
  set path [lindex [find_timing_paths -from [all_registers -clock_pins] -to [all_registers -data_pins] \
    -path_delay $side -sort_by_slack -group_path_count 1] 0]
  if {$path eq ""} {
    error "flat timing: no $side path between registers"
  }
  return [get_property $path slack]
}
set setup [worst_internal max]
set hold [worst_internal min]
proc heading {report text} {
  set out [open $report a]
  puts $out $text
  close $out
}
close [open $report w]
heading $report [format "flat %s %s setup %.3f hold %.3f" $mode $corner $setup $hold]
heading $report "worst setup endpoints, between registers"
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
  -group_path_count 10 -format end >> $report
heading $report "worst hold endpoints, between registers"
report_checks -path_delay min -from [all_registers -clock_pins] -to [all_registers -data_pins] \
  -group_path_count 10 -format end >> $report
heading $report "worst setup endpoints, with the ports"
report_checks -path_delay max -group_path_count 10 -format end >> $report
heading $report "worst hold endpoints, with the ports"
report_checks -path_delay min -group_path_count 10 -format end >> $report
heading $report "worst setup path, with the ports"
report_checks -path_delay max -fields {fanout capacitance slew} -digits 3 >> $report
heading $report "worst hold path, with the ports"
report_checks -path_delay min -fields {fanout capacitance slew} -digits 3 >> $report
puts [format "flat %s %s: setup %.3f ns, hold %.3f ns between registers" $mode $corner $setup $hold]
puts [format "flat %s %s: setup %.3f ns, hold %.3f ns with the ports" $mode $corner \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# the sample broadcast's own hop: the worst path through the partitions' sample pins into their
# ingress registers
set broadcast_pins [get_pins -quiet u_corr*/smp_*]
if {[llength $broadcast_pins] == 0} {
  error "flat timing: no partition sample pins"
}
set broadcast [lindex [find_timing_paths -through $broadcast_pins -path_delay max -sort_by_slack -group_path_count 1] 0]
heading $report [format "broadcast %.3f" [get_property $broadcast slack]]
report_checks -through $broadcast_pins -path_delay max -fields {fanout capacitance slew} -digits 3 >> $report
puts [format "flat %s %s: broadcast %.3f ns into the partitions' ingress registers" $mode $corner \
  [get_property $broadcast slack]]

# the code-state table's read into each copy's seed ingress
set seed_pattern [expr {[info exists ::env(FLAT_SEED_PINS)] ? $::env(FLAT_SEED_PINS) : "seed_state*"}]
foreach copy $copies {
  set seed_pins [get_pins -quiet $copy/$seed_pattern]
  if {[llength $seed_pins] == 0} {
    error "flat timing: no seed pins $seed_pattern on $copy"
  }
  set seed [lindex [find_timing_paths -through $seed_pins -path_delay max -sort_by_slack -group_path_count 1] 0]
  if {$seed eq ""} {
    error "flat timing: no setup path through the seed pins of $copy"
  }
  set line [format "seed read %s %.3f ns" $copy [get_property $seed slack]]
  heading $report [format "seed read %s setup %.3f" $copy [get_property $seed slack]]
  report_checks -through $seed_pins -path_delay max -fields {fanout capacitance slew} -digits 3 >> $report
  if {$corner eq "fast"} {
    set seed [lindex [find_timing_paths -through $seed_pins -path_delay min -sort_by_slack -group_path_count 1] 0]
    if {$seed eq ""} {
      error "flat timing: no hold path through the seed pins of $copy"
    }
    append line [format ", hold %.3f ns" [get_property $seed slack]]
    heading $report [format "seed read %s hold %.3f" $copy [get_property $seed slack]]
    report_checks -through $seed_pins -path_delay min -fields {fanout capacitance slew} -digits 3 >> $report
  }
  puts "flat $mode $corner: $line"
}

if {[info exists ::env(FLAT_ENDPOINTS)] && $::env(FLAT_ENDPOINTS) ne ""} {
  source [file join [file dirname [info script]] endpoint_slack.tcl]
  report_endpoints $::env(FLAT_ENDPOINTS) $report
}

if {$setup < 0 || $hold < 0} {
  puts "flat timing: $mode at $corner misses"
  exit 1
}
