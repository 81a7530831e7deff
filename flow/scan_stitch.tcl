source $::env(FLOW_DIR)/common.tcl

set block [ord::get_db_block]

# a first placement, when the flow skipped it because every pin is fixed
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  global_placement -density $::env(PLACE_DENSITY) \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

# the port whose clock reaches a pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        foreach input [[$driver getInst] getITerms] {
          if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
            set next $input
          }
        }
      }
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_centre {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# greedy walk from the flop nearest to the scan input
proc walk {flops start} {
  set order {}
  lassign $start x y
  set left $flops
  while {[llength $left] > 0} {
    set best 0
    set best_distance Inf
    set index 0
    foreach inst $left {
      lassign [centre $inst] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set inst [lindex $left $best]
    lappend order $inst
    lassign [centre $inst] x y
    set left [lreplace $left $best $best]
  }
  return $order
}

proc output_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}

# a chain must not end on the first stage of a synchronizer, nor on a flop that drives a port
proc can_end {inst} {
  if {[string match "*stage1_q*" [$inst getName]]} {
    return 0
  }
  set net [[$inst findITerm Q] getNet]
  return [expr {$net eq "NULL" || [llength [$net getBTerms]] == 0}]
}

proc remove_dead_drivers {net} {
  set block [ord::get_db_block]
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } else {
      lappend drivers [$iterm getInst]
    }
  }
  if {$loads > 0} {
    return
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dead_drivers $input
    }
  }
}

# flops by clock
set domains [dict create]
foreach inst [$block getInsts] {
  if {![is_scan_flop [$inst getMaster]]} {
    continue
  }
  set clock [clock_port [$inst findITerm CLK]]
  if {$clock eq ""} {
    error "scan: no clock port reaches [$inst getName]"
  }
  dict lappend domains $clock $inst
}

set map [open $::env(REPORTS_DIR)/scan_chains.tsv w]
puts $map "chain\tclock\tlength\tscan_in\tscan_out\tfirst\tlast"
set chain 0
foreach {clock count} $::env(SCAN_CHAINS) {
  if {![dict exists $domains $clock]} {
    error "scan: no flop on clock $clock"
  }
  set flops [lsort -command {apply {{a b} {
    expr {[lindex [centre $a] 0] - [lindex [centre $b] 0]}
  }}} [dict get $domains $clock]]
  dict unset domains $clock

  # equal strips from west to east, one chain each
  set total [llength $flops]
  for {set strip 0} {$strip < $count} {incr strip} {
    set first [expr {$strip * $total / $count}]
    set last [expr {($strip + 1) * $total / $count - 1}]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      error "scan: chain $chain has no scan_in or scan_out port"
    }
    set order [walk [lrange $flops $first $last] [pin_centre $scan_in]]

    set end [expr {[llength $order] - 1}]
    while {$end > 0 && ![can_end [lindex $order $end]]} {
      incr end -1
    }
    if {$end < [llength $order] - 1} {
      set tail [lindex $order $end]
      set order [lreplace $order $end $end]
      lappend order $tail
    }
    if {[llength $order] > $::env(SCAN_MAX_LENGTH)} {
      error "scan: chain $chain has [llength $order] flops, over $::env(SCAN_MAX_LENGTH)"
    }

    set in_net [$scan_in getNet]
    if {$in_net eq "NULL"} {
      set in_net [odb::dbNet_create $block "scan_in_$chain"]
      $scan_in connect $in_net
    }
    foreach inst $order {
      [$inst findITerm SCD] connect $in_net
      set in_net [output_net $inst]
    }
    set old_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $in_net
    if {$old_net ne "NULL"} {
      remove_dead_drivers $old_net
    }

    set ends [lmap inst [list [lindex $order 0] [lindex $order end]] {string map {\\ ""} [$inst getName]}]
    puts $map [join [list $chain $clock [llength $order] [$scan_in getName] [$scan_out getName] {*}$ends] "\t"]
    incr chain
  }
}
close $map

if {[dict size $domains] > 0} {
  error "scan: flops on clocks without chains: [dict keys $domains]"
}
puts "scan: $chain chains stitched, map in $::env(REPORTS_DIR)/scan_chains.tsv"
