# the sign-off's own power script gives the libraries, layout, parasitics and activity, so the breakdown
# is computed on exactly what was signed off
namespace eval ::so {}
set handle [open $::env(POWER_SIGNOFF_SCRIPT)]
foreach line [split [read $handle] \n] {
  if {[regexp {^set ::so::(libs|odb|spef|annotate) } $line]} { eval $line }
}
close $handle
foreach name {libs odb spef annotate} {
  if {![info exists ::so::$name]} {
    error "power breakdown: $::env(POWER_SIGNOFF_SCRIPT) sets no ::so::$name"
  }
}

foreach lib $::so::libs { read_liberty $lib }
read_db $::so::odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
read_spef $::so::spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(POWER_PORTS)
if {[info exists ::env(POWER_ACTIVITY)]} {
  # another basis: the activity of a run of scripts/gate_activity on the same netlist
  source [file join [file dirname [info script]] power_activity.tcl]
  lassign [apply_activity $::env(POWER_ACTIVITY) $::env(POWER_TABLE).missing] annotated from_net missing
  if {$missing} { error "power breakdown: $missing pins and ports have no activity in $::env(POWER_ACTIVITY)" }
} else {
  source $::so::annotate
}

proc plain {object} { string map {\\ {}} [get_full_name $object] }

set out [open $::env(POWER_TABLE) w]
puts $out "# sign-off power script $::env(POWER_SIGNOFF_SCRIPT)"
if {[info exists ::env(POWER_ACTIVITY)]} { puts $out "# activity $::env(POWER_ACTIVITY)" }

# instances and their pins
set scene [sta::cmd_scene]
foreach inst [sta::network_leaf_instances] {
  set name [plain $inst]
  puts $out [join [list inst $name [get_property $inst ref_name] {*}[sta::instance_power $inst $scene]] \t]
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    lassign [get_property $pin activity] density duty
    puts $out [join [list pin $name [get_property $pin lib_pin_name] [get_property $pin direction] \
      [plain [$pin net]] $density $duty] \t]
  }
}

# ports, with the net that odb joins them to
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} continue
  set pin [sta::find_pin [$bterm getName]]
  lassign [get_property $pin activity] density duty
  puts $out [join [list port [$bterm getName] [string tolower [$bterm getIoType]] \
    [string map {\\ {}} [$net getName]] $density $duty] \t]
}

close $out
puts "power breakdown: table written"
