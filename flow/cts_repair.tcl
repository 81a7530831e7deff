source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/macro_clock.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set fanout_limit $::env(CLOCK_MAX_FANOUT)

# port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc pin_arrival {iterm} {
  return [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
}

proc net_loads {net} {
  set loads 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr loads
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  return $loads
}

# clock nets over the fanout limit
# The tree builder leaves a gate of ten registers or fewer without a tree. Its loads are split by
# position into groups of the limit at most, each behind a buffer at the group's centre.
proc split_clock_net {net limit} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lassign [box_center [[$iterm getInst] getBBox]] x y
      lappend loads [list $iterm $x $y]
    }
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set loads [lsort -integer -index $axis $loads]
  set groups [expr {([llength $loads] + $limit - 1) / $limit}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  set master [[ord::get_db] findMaster $::env(CLOCK_SPLIT_BUFFER)]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set group [lrange $loads $first [expr {$first + $size - 1}]]
    set name "clksplit_[$net getName]_[incr ::clock_splits]"
    regsub -all {[^A-Za-z0-9_]} $name _ name
    set buffer [odb::dbInst_create [ord::get_db_block] $master $name]
    set branch [odb::dbNet_create [ord::get_db_block] "${name}_net"]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    set sum_x 0
    set sum_y 0
    foreach load $group {
      lassign $load iterm x y
      $iterm disconnect
      $iterm connect $branch
      incr sum_x $x
      incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
  }
  puts "cts: [$net getName] split into $groups groups of at most $size loads"
  if {$groups > $limit} {
    split_clock_net $net $limit
  }
}

set split 0
set ::clock_splits 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [net_loads $net] > $fanout_limit} {
    split_clock_net $net $fanout_limit
    incr split
  }
}
if {$split > 0} {
  global_connect
  detailed_placement
  estimate_parasitics -placement
}

# trunk nets of the clock tree from its port, each with the pins that a branch may join
# A trunk net drives no register directly, and the walk stops at the macro branches. Nets behind an
# odd number of inverters carry the clock inverted and are left out, and so is the port's own net: its
# driver is the weak cell of the SDC, and four more buffers on it made every register 0.13 ns later.
proc trunk_nets {root} {
  set found {}
  set queue [list [list $root 0]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net inverted
    set queue [lrange $queue 1 end]
    set trunk 1
    set points {}
    foreach iterm [$net getITerms] {
      set cell [[[$iterm getInst] getMaster] getName]
      lappend points $iterm
      if {[$iterm isOutputSignal] || [string match "clkmacro_*" [[$iterm getInst] getName]]} {
        continue
      } elseif {[string match "sg13g2_buf_*" $cell]} {
        lappend queue [list [[[$iterm getInst] findITerm X] getNet] $inverted]
      } elseif {[string match "sg13g2_inv_*" $cell]} {
        lappend queue [list [[[$iterm getInst] findITerm Y] getNet] [expr {!$inverted}]]
      } elseif {[string match "sg13g2_*df*" $cell]} {
        set trunk 0
      }
    }
    if {$trunk && !$inverted && [llength [$net getBTerms]] == 0} {
      lappend found [list $net $points]
    }
  }
  return $found
}

proc nearest_point {points x y} {
  set best ""
  set best_distance Inf
  foreach iterm $points {
    lassign [box_center [[$iterm getInst] getBBox]] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$distance < $best_distance} {
      set best $iterm
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

proc pins_center {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [box_center [$iterm getBBox]] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

proc new_clock_buffer {name master x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc connect_input {buffer net} {
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $net
}

proc port_arrival {iterms} {
  return [tcl::mathfunc::max {*}[lmap iterm $iterms {pin_arrival $iterm}]]
}

proc registers_arrival {clock_pins cells} {
  return [mean [lmap cell $cells {get_property [dict get $clock_pins $cell] arrival_max_rise}]]
}

# SRAM clock branches
# Each macro is aimed at the mean arrival of its own wrapper registers, pin and capture registers
# alike, less MACRO_CLOCK_LEAD. Each port gets a buffer of its own at a trunk net, sized for the long
# wire to the macro, which drives the port's functional and BIST clock pins together.
set lead $::env(MACRO_CLOCK_LEAD)
set owners [dict create]
foreach port $::macro_clock_ports {
  set macro [[lindex $port 0] getName]
  if {[dict exists $owners $macro]} {
    continue
  }
  set registers [macro_registers $macro clock_pins]
  if {[llength [dict get $registers pin]] == 0 || [llength [dict get $registers capture]] == 0} {
    error "cts: $macro has [llength [dict get $registers pin]] pin and [llength [dict get $registers capture]] capture registers"
  }
  dict set owners $macro [concat [dict get $registers pin] [dict get $registers capture]]
  puts [format "cts: %s, %d pin and %d capture registers at %.3f ns" $macro [llength [dict get $registers pin]] \
    [llength [dict get $registers capture]] [registers_arrival $clock_pins [dict get $owners $macro]]]
}

set branches {}
foreach port $::macro_clock_ports {
  lassign $port inst port_name iterms root_name
  set name "clkmacro_[$inst getName]_$port_name"
  regsub -all {[^A-Za-z0-9_]} $name _ name
  lassign [pins_center $iterms] pin_x pin_y
  set branch [new_clock_buffer $name $::env(MACRO_CLOCK_BUFFER) $pin_x $pin_y]
  foreach iterm $iterms {
    $iterm connect [[$branch findITerm X] getNet]
  }
  lappend branches [list $inst $port_name $iterms $root_name $branch $pin_x $pin_y]
}

# tap of each port, the trunk net whose branch lands nearest its macro's aim
# Placement estimates price a long branch up to 0.2 ns above its delay at global route, and rank nearby
# taps in either order. Where no tap reaches the aim, the branch takes the earliest trunk net with room.
set taps [dict create]
foreach entry $branches {
  lassign $entry inst port_name iterms root_name branch pin_x pin_y
  set macro [$inst getName]
  if {![dict exists $taps $root_name]} {
    dict set taps $root_name [trunk_nets [$block findNet $root_name]]
  }
  set target [expr {[registers_arrival $clock_pins [dict get $owners $macro]] - $lead}]

  set ranked {}
  set order 0
  foreach tap [dict get $taps $root_name] {
    lassign $tap tap_net points
    if {[net_loads $tap_net] >= $fanout_limit} {
      continue
    }
    lassign [nearest_point $points $pin_x $pin_y] point distance
    set estimate [expr {[pin_arrival $point] + $::env(MACRO_CLOCK_BUFFER_DELAY) + \
      $distance * $::env(MACRO_CLOCK_WIRE_DELAY) / $dbu}]
    lappend ranked [list [expr {abs($estimate - $target)}] $tap_net $point [incr order]]
  }
  if {[llength $ranked] == 0} {
    error "cts: no trunk net of $root_name has room for $macro port $port_name"
  }

  set tried {}
  foreach candidate [lrange [lsort -real -index 0 $ranked] 0 11] {
    lassign $candidate estimate tap_net point order
    lassign [[$point getInst] getLocation] x y
    $branch setLocation $x $y
    connect_input $branch $tap_net
    estimate_parasitics -placement
    set arrival [port_arrival $iterms]
    puts [format "cts: try %s, %.3f ns for %.3f ns" [$tap_net getName] $arrival $target]
    lappend tried [list [expr {abs($arrival - $target)}] $order $arrival $tap_net $x $y]
  }
  set best [lindex [lsort -real -index 0 $tried] 0]
  if {[tcl::mathfunc::min {*}[lmap trial $tried {lindex $trial 2}]] > $target} {
    set best [lindex [lsort -integer -index 1 $tried] 0]
  }
  lassign $best error order arrival tap_net x y
  $branch setLocation $x $y
  connect_input $branch $tap_net
  $branch setDoNotTouch 1
  puts "cts: $macro port $port_name fed from [$tap_net getName]"
}
global_connect
detailed_placement
estimate_parasitics -placement

dict for {macro cells} $owners {
  set registers [registers_arrival $clock_pins $cells]
  foreach entry $branches {
    lassign $entry inst port_name iterms
    if {[$inst getName] ne $macro} {
      continue
    }
    foreach iterm $iterms {
      set arrival [pin_arrival $iterm]
      puts [format "cts: %s at %.3f ns, %.3f ns ahead of its registers" [pin_name $iterm] $arrival \
        [expr {$registers - $arrival}]]
    }
  }
}

# gated subtrees, and every clock net within the fanout limit
foreach gate [clock_gates] {
  set sinks [clock_sinks [[gate_output $gate] getNet]]
  set arrivals [lmap iterm $sinks {pin_arrival $iterm}]
  puts [format "cts: %s, %d sinks from %.3f to %.3f ns, gate at %.3f ns" [$gate getName] [llength $sinks] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [pin_arrival [$gate findITerm CLK]]]
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [net_loads $net] > $fanout_limit} {
    error "cts: clock net [$net getName] drives [net_loads $net] pins, over the limit of $fanout_limit"
  }
}

# hold margin at the SRAM inputs
# Sign-off reads the hold at the SRAMs' inputs 0.03 to 0.12 ns below the flow's figures at global
# route, and the lead alone leaves those inputs at the repair's margin. Their clock pins carry MACRO_HOLD_UNCERTAINTY in
# place of the SDC's hold uncertainty, in the flow's constraints alone, so that the repair buffers them
# that much further.
set macro_clocks {}
foreach entry $branches {
  foreach iterm [lindex $entry 2] {
    lappend macro_clocks [pin_name $iterm]
  }
}
set_clock_uncertainty -hold $::env(MACRO_HOLD_UNCERTAINTY) [get_pins $macro_clocks]

# setup and hold repair against the budgets of the built tree
repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
