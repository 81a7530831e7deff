source [file join [file dirname [info script]] power_activity.tcl]

# libraries, layout and parasitics of a sign-off power check, read from its own script
if {[info exists ::env(POWER_SIGNOFF)]} {
  namespace eval ::so {}
  set handle [open [file join $::env(POWER_SIGNOFF) power power.tcl]]
  foreach line [split [read $handle] \n] {
    if {[regexp {^set ::so::(libs|odb|spef) } $line]} { eval $line }
  }
  close $handle
  foreach name {libs odb spef} {
    if {![info exists ::so::$name]} { error "power: the sign-off's power script sets no ::so::$name" }
  }
  set ::env(POWER_LIBS) $::so::libs
  set ::env(POWER_ODB) $::so::odb
  set ::env(POWER_PARASITICS) $::so::spef
  set ::env(POWER_PORTS) [file join $::env(POWER_SIGNOFF) power ports.sdc]
}

foreach lib $::env(POWER_LIBS) { read_liberty $lib }

# layout: a database that OpenROAD wrote, or a DEF with its LEFs
if {[info exists ::env(POWER_ODB)]} {
  read_db $::env(POWER_ODB)
} else {
  foreach lef $::env(POWER_LEFS) { read_lef $lef }
  read_def $::env(POWER_DEF)
}

# parasitics: extracted, or estimated from the global route or from placement
set parasitics $::env(POWER_PARASITICS)
if {[file exists $parasitics]} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $parasitics] 1]
  read_spef $parasitics
  sta::set_path_divider /
} else {
  source $::env(POWER_RC)
  if {$parasitics eq "global_routing"} {
    set_routing_layers -signal $::env(POWER_ROUTE_LAYERS) -clock $::env(POWER_ROUTE_LAYERS)
    foreach {layer adjustment} $::env(POWER_ROUTE_ADJUSTMENTS) {
      set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -allow_congestion
  }
  estimate_parasitics -$parasitics
}

set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(POWER_PORTS)
lassign [apply_activity $::env(POWER_ACTIVITY) $::env(POWER_OUT).missing] annotated from_net missing
puts "power: $annotated pins and ports annotated ($from_net from another pin of their net), $missing not"

set scene [sta::cmd_scene]
set rows {}
foreach inst [sta::network_leaf_instances] {
  lappend rows [list $inst [get_full_name $inst] [get_property $inst ref_name] {*}[sta::instance_power $inst $scene]]
}

# classes in mode func, with the clocks defined only after the power, since a clock reaching a pin
# replaces its activity
foreach {port period} $::env(POWER_CLOCKS) {
  create_clock -name $port -period $period [get_ports $port]
}
foreach {port value} $::env(POWER_CASES) {
  set_case_analysis $value [get_ports $port]
}
# the power views of the macros and partitions time their outputs from the clock as a combinational
# arc, which would carry the clock on into the data they drive
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  if {[string match RM_* $cell] || $cell in $::env(POWER_BLOCKS)} { set_disable_timing $inst }
}
set sequential {}
foreach inst [all_registers -cells] { dict set sequential [get_full_name $inst] 1 }
set clock {}
foreach pin [get_pins -hierarchical * -filter {direction == output}] {
  if {[llength [get_property $pin clocks]]} { dict set clock [get_full_name [$pin instance]] 1 }
}

set out [open $::env(POWER_OUT) w]
puts $out "# instance\tcell\tclass\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach row $rows {
  lassign $row inst name cell
  if {[string match RM_* $cell] || [lsearch -exact $::env(POWER_BLOCKS) $cell] >= 0} {
    set class macro
  } elseif {[dict exists $clock $name]} {
    set class clock
  } elseif {[dict exists $sequential $name]} {
    set class sequential
  } else {
    set class combinational
  }
  puts $out [join [list [string map {\\ {}} $name] $cell $class {*}[lrange $row 3 end]] \t]
}
puts $out "# annotated $annotated missing $missing"
close $out
puts "power: table written"
