# the worst paths behind the arcs of the top's timing view, in a session set up as the view's own
# (flow/handoff_timing.tcl)

read_db $::env(ARC_ODB)

# nominal parasitics as the hand-off extracts them, with the metal fill or without it. The session
# reads no library or constraints first, because the extraction then differs from the hand-off's.
if {[info exists ::env(ARC_NOMINAL_SPEF)]} {
  if {$::env(ARC_FILL) eq "without"} {
    set removed 0
    foreach fill [[ord::get_db_block] getFills] {
      odb::dbFill_destroy $fill
      incr removed
    }
    puts "arc paths: $removed fill shapes taken out"
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(ARC_RC_RULES)
  write_spef $::env(ARC_NOMINAL_SPEF)
  exit 0
}

foreach lib $::env(ARC_LIBS) {
  read_liberty $lib
}

set ::clock_tree_built 1
read_sdc $::env(ARC_SDC)
set_propagated_clock [all_clocks]

read_spef $::env(ARC_SPEF)
set_clock_latency -source 0 [all_clocks]

if {[info exists ::env(ARC_LIB_OUT)]} {
  write_timing_model -library_name $::env(ARC_LIB_NAME) $::env(ARC_LIB_OUT)
}

# the worst path of each port, edge and side, with its clock paths expanded
set report [open $::env(ARC_REPORT) w]
set count 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [expr {[get_property $port direction] eq "output" ? "to" : "from"}]
  foreach edge {rise fall} {
    foreach side {max min} {
      set arguments [list -${edge}_$direction $port -path_delay $side]
      set found [find_timing_paths {*}$arguments -group_path_count 1]
      if {[llength $found] == 0 || [[lindex $found 0] is_unconstrained]} {
        continue
      }
      with_output_to_variable text {
        report_checks {*}$arguments -format full_clock_expanded -fields {cap net} -digits 4
      }
      puts $report "path $name $side $edge"
      puts $report $text
      incr count
    }
  }
}
close $report
puts "arc paths: $count paths of [llength [get_ports *]] ports into $::env(ARC_REPORT)"
