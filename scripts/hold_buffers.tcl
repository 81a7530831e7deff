# setup slack through every buffer that hold repair placed at the top, with every partition copy
# as its own netlist and parasitics

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set report $::env(HOLD_REPORT)
set margin $::env(HOLD_MARGIN)

source [file join [file dirname [info script]] flat_design.tcl]

set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# The router names each buffer of hold repair holdN. Only the top's own are taken, because the
# partition's sign-off judges the copies' buffers.
set buffers {}
foreach cell [get_cells -quiet hold*] {
  if {[regexp {^hold[0-9]+$} [get_full_name $cell]]} {
    lappend buffers [get_full_name $cell]
  }
}
if {[llength $buffers] == 0} {
  puts "hold buffers: no instance named holdN at the top of $::env(FLAT_TOP_NETLIST)"
  exit 1
}

# The slack at a buffer's output is the worst setup slack of every path through it.
set rows {}
set unconstrained 0
foreach buffer $buffers {
  set output [get_pins -of_objects [get_cells $buffer] -filter "direction == output"]
  set slack [get_property $output slack_max]
  if {![string is double -strict $slack] || $slack > 1e6} {
    incr unconstrained
    continue
  }
  lappend rows [list $buffer [get_property [get_cells $buffer] ref_name] $slack]
}
if {[llength $rows] == 0} {
  puts "hold buffers: no setup path through any of [llength $buffers] buffers in $mode at $corner"
  exit 1
}
set rows [lsort -real -index 2 $rows]
set near {}
foreach row $rows {
  if {[lindex $row 2] < $margin} {
    lappend near $row
  }
}
lassign [lindex $rows 0] worst_buffer worst_cell worst_slack

proc through {buffer} {
  set output [get_pins -of_objects [get_cells $buffer] -filter "direction == output"]
  set path [lindex [find_timing_paths -through $output -path_delay max -group_path_count 1] 0]
  return [format "%s -> %s" [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set out [open $report w]
puts $out [format "hold buffers %s %s: %d, %d without a setup path, worst setup %.3f ns through %s, margin %.3f ns" \
  $mode $corner [llength $buffers] $unconstrained $worst_slack $worst_buffer $margin]
puts $out ""
puts $out [format "%-12s %-22s %9s" buffer cell "setup ns"]
foreach row $rows {
  puts $out [format "%-12s %-22s %9.3f" {*}$row]
}
close $out

puts [format "hold buffers %s %s: %d buffers, worst setup %.3f ns through %s (%s), %d within %.3f ns of the setup limit" \
  $mode $corner [llength $buffers] $worst_slack $worst_buffer [through $worst_buffer] [llength $near] $margin]
foreach row $near {
  lassign $row buffer cell slack
  puts [format "hold buffers %s %s: %s (%s) setup %.3f ns, %s" $mode $corner $buffer $cell $slack [through $buffer]]
}

# full paths of the near buffers, or of the worst one
foreach row [expr {[llength $near] > 0 ? $near : [lrange $rows 0 0]}] {
  set buffer [lindex $row 0]
  set output [get_pins -of_objects [get_cells $buffer] -filter "direction == output"]
  set handle [open $report a]
  puts $handle "\nworst setup path through $buffer"
  close $handle
  report_checks -through $output -path_delay max -fields {fanout capacitance slew} -digits 3 >> $report
}

if {[llength $near] > 0} {
  puts [format "hold buffers: %d within %.3f ns of the setup limit in %s at %s" [llength $near] $margin $mode $corner]
  exit 1
}
