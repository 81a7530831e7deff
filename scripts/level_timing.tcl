# one level's timing in one mode at one corner, from given parasitics

foreach lef [concat $::env(LEVEL_TECH_LEF) $::env(LEVEL_LEFS)] {
  read_lef $lef
}
foreach lib $::env(LEVEL_LIBS) {
  read_liberty $lib
}
read_verilog $::env(LEVEL_NETLIST)
link_design $::env(LEVEL_DESIGN)
read_spef $::env(LEVEL_SPEF)

set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]

# paths out of the SRAMs' clocks and into their inputs
set macros [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
set sram "none"
if {[llength $macros] > 0} {
  set clocks [get_pins -of_objects $macros -filter "name =~ *CLK"]
  set inputs [get_pins -of_objects $macros -filter "direction == input && name !~ *CLK"]
  foreach path [concat [find_timing_paths -from $clocks -path_delay max -sort_by_slack -group_path_count 1] \
      [find_timing_paths -to $inputs -path_delay max -sort_by_slack -group_path_count 1]] {
    set slack [get_property $path slack]
    if {$sram eq "none" || $slack < $sram} {
      set sram [format %.3f $slack]
    }
  }
}

set out [open $::env(LEVEL_REPORT) w]
puts $out [format "level %s %s %s %s setup %.3f hold %.3f sram %s" $::env(LEVEL_DESIGN) $::env(LEVEL_MODE) \
  $::env(LEVEL_CORNER) $::env(LEVEL_VARIANT) $setup $hold $sram]
puts $out "worst setup endpoints, with the ports"
close $out
report_checks -path_delay max -group_path_count 5 -format end >> $::env(LEVEL_REPORT)
set out [open $::env(LEVEL_REPORT) a]
puts $out "worst hold endpoints, with the ports"
close $out
report_checks -path_delay min -group_path_count 5 -format end >> $::env(LEVEL_REPORT)
puts [format "level %s %s %s %s: setup %.3f ns, hold %.3f ns, SRAM inputs %s ns" $::env(LEVEL_DESIGN) \
  $::env(LEVEL_MODE) $::env(LEVEL_CORNER) $::env(LEVEL_VARIANT) $setup $hold $sram]

# the macros' input pins alone, whose setup pays for the clock lead and whose hold gains from it
if {[llength $macros] > 0} {
  set input_setup [lindex [find_timing_paths -to $inputs -path_delay max -sort_by_slack -group_path_count 1] 0]
  set input_hold [lindex [find_timing_paths -to $inputs -path_delay min -sort_by_slack -group_path_count 1] 0]
  set out [open $::env(LEVEL_REPORT) a]
  puts $out [format "sram inputs setup %.3f hold %.3f" [get_property $input_setup slack] [get_property $input_hold slack]]
  close $out
  puts [format "level %s %s %s %s: SRAM input pins setup %.3f ns, hold %.3f ns" $::env(LEVEL_DESIGN) \
    $::env(LEVEL_MODE) $::env(LEVEL_CORNER) $::env(LEVEL_VARIANT) [get_property $input_setup slack] \
    [get_property $input_hold slack]]
}

# the sample broadcast's own hop at the top: the worst path into the partitions' sample pins, whose
# setup comes from the partition's view
set partitions [get_cells -quiet -filter "ref_name == potoo_corr" *]
if {[llength $partitions] > 0} {
  set path [lindex [find_timing_paths -to [get_pins -of_objects $partitions -filter "name =~ smp_*"] \
    -path_delay max -sort_by_slack -group_path_count 1] 0]
  if {$path eq ""} {
    error "level timing: no path into the partitions' sample pins"
  }
  set out [open $::env(LEVEL_REPORT) a]
  puts $out [format "broadcast %.3f" [get_property $path slack]]
  close $out
  puts [format "level %s %s %s %s: broadcast %.3f ns into the partitions' sample pins" $::env(LEVEL_DESIGN) \
    $::env(LEVEL_MODE) $::env(LEVEL_CORNER) $::env(LEVEL_VARIANT) [get_property $path slack]]
}

if {[info exists ::env(LEVEL_ENDPOINTS)] && $::env(LEVEL_ENDPOINTS) ne ""} {
  source [file join [file dirname [info script]] endpoint_slack.tcl]
  report_endpoints $::env(LEVEL_ENDPOINTS) $::env(LEVEL_REPORT)
}
