# slack at the endpoints named in a file, a line each, for the paths that a change touched
proc report_endpoints {list_file report} {
  set handle [open $list_file]
  set names [lsearch -all -inline -not [split [string trim [read $handle]] "\n"] ""]
  close $handle
  set out [open $report a]
  puts $out "named endpoints"
  foreach name $names {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $pin] != 1} {
      close $out
      error "endpoint slack: no pin $name"
    }
    set line "endpoint $name"
    foreach {side label} {max setup min hold} {
      set path [lindex [find_timing_paths -to $pin -path_delay $side -group_path_count 1] 0]
      if {$path eq ""} {
        append line " $label none"
      } else {
        append line [format " %s %.3f" $label [get_property $path slack]]
      }
    }
    puts $out $line
    puts $line
  }
  close $out
}
