# activity of each pin and input port from a table of scripts/saif_activity, in toggles a second; a pin
# that the simulation did not see (an antenna diode, which the simulated netlist leaves out) takes the
# activity of another pin on its net
proc apply_activity {path missing_out} {
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    if {[string index $line 0] eq "#"} continue
    lassign [split $line \t] kind name density duty
    set ::activity_table($kind,$name) [list $density $duty]
  }
  close $handle

  set per_ns 1e-9
  set annotated 0
  set from_net 0
  set missing {}
  set unseen {}
  foreach pin [get_pins -hierarchical *] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    set name [string map {\\ {}} [get_full_name $pin]]
    if {[info exists ::activity_table(pin,$name)]} {
      set net_activity([get_full_name [$pin net]]) $::activity_table(pin,$name)
      lassign $::activity_table(pin,$name) density duty
      set_power_activity -pins $pin -density [expr {$density * $per_ns}] -duty $duty
      incr annotated
    } else {
      lappend unseen $pin
    }
  }
  foreach port [get_ports *] {
    if {[get_property $port direction] in {power ground}} continue
    set name [string map {\\ {}} [get_full_name $port]]
    if {![info exists ::activity_table(port,$name)]} {
      lappend missing $name
      continue
    }
    if {[get_property $port direction] ne "input"} continue
    lassign $::activity_table(port,$name) density duty
    set_power_activity -input_ports $port -density [expr {$density * $per_ns}] -duty $duty
    incr annotated
  }
  foreach pin $unseen {
    set net [get_full_name [$pin net]]
    foreach port [get_ports -quiet -of_objects [$pin net]] {
      set name [string map {\\ {}} [get_full_name $port]]
      if {[info exists ::activity_table(port,$name)]} { set net_activity($net) $::activity_table(port,$name) }
    }
    if {![info exists net_activity($net)]} {
      lappend missing [string map {\\ {}} [get_full_name $pin]]
      continue
    }
    lassign $net_activity($net) density duty
    set_power_activity -pins $pin -density [expr {$density * $per_ns}] -duty $duty
    incr annotated
    incr from_net
  }

  set out [open $missing_out w]
  foreach name $missing { puts $out $name }
  close $out
  array unset ::activity_table
  return [list $annotated $from_net [llength $missing]]
}
