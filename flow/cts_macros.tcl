source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/macro_clock.tcl

# SRAM clock pins leave the net before the tree is built, and cts_repair.tcl hangs each port on an
# early branch. The tree builder would otherwise balance them with the registers.
set ::macro_clock_ports {}
foreach port [macro_clock_ports] {
  lassign $port inst name iterms
  set root ""
  foreach iterm $iterms {
    if {[$iterm getNet] ne "NULL"} {
      set root [[$iterm getNet] getName]
      $iterm disconnect
    }
  }
  if {$root eq ""} {
    error "cts: the clock pins of [$inst getName] port $name are on no net"
  }
  lappend ::macro_clock_ports [list $inst $name $iterms $root]
  puts "cts: [$inst getName] port $name, [llength $iterms] clock pins held off the tree"
}

# clock gates beside their registers
# The placer pulls a gate towards its enable logic, up to half a millimetre from its registers, and
# the tree below it would then start with that wire. A gate farther than CLOCK_GATE_DISTANCE from the
# centre of its sinks goes to that centre, the innermost gates first.
set limit $::env(CLOCK_GATE_DISTANCE)
set gates [lsort -integer -decreasing -index 0 [lmap gate [clock_gates] {list [gate_depth $gate] $gate}]]
set moved {}
foreach pair $gates {
  set gate [lindex $pair 1]
  set sinks [clock_sinks [[gate_output $gate] getNet]]
  if {[llength $sinks] == 0} {
    error "cts: clock gate [$gate getName] drives no sink"
  }
  set sum_x 0
  set sum_y 0
  foreach iterm $sinks {
    lassign [box_center [[$iterm getInst] getBBox]] x y
    incr sum_x $x
    incr sum_y $y
  }
  set center_x [expr {$sum_x / [llength $sinks]}]
  set center_y [expr {$sum_y / [llength $sinks]}]
  lassign [box_center [$gate getBBox]] x y
  set distance [to_um [expr {abs($x - $center_x) + abs($y - $center_y)}]]
  if {$distance > $limit} {
    set master [$gate getMaster]
    $gate setLocation [expr {$center_x - [$master getWidth] / 2}] [expr {$center_y - [$master getHeight] / 2}]
    $gate setPlacementStatus PLACED
    lappend moved [list $gate $center_x $center_y $distance]
  } else {
    puts [format "cts: %s stays, %.1f um from its %d sinks" [$gate getName] $distance [llength $sinks]]
  }
}

if {[llength $moved] > 0} {
  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement
}
foreach entry $moved {
  lassign $entry gate center_x center_y distance
  lassign [box_center [$gate getBBox]] x y
  puts [format "cts: %s moved to its sinks, %.1f um from their centre (was %.1f um)" [$gate getName] \
    [to_um [expr {abs($x - $center_x) + abs($y - $center_y)}]] $distance]
}
