source $::env(FLOW_DIR)/common.tcl

set block [ord::get_db_block]

# port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# trunk nets of the clock tree, with the slow arrival at their driver
# A trunk net drives no register directly. Nets behind an odd number of inverters carry the clock
# inverted and are left out.
proc trunk_nets {root} {
  set found {}
  set queue [list [list $root 0]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net inverted
    set queue [lrange $queue 1 end]
    set driver ""
    set trunk 1
    foreach iterm [$net getITerms] {
      set cell [[[$iterm getInst] getMaster] getName]
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[string match "sg13g2_buf_*" $cell]} {
        lappend queue [list [[[$iterm getInst] findITerm X] getNet] $inverted]
      } elseif {[string match "sg13g2_inv_*" $cell]} {
        lappend queue [list [[[$iterm getInst] findITerm Y] getNet] [expr {!$inverted}]]
      } elseif {[string match "sg13g2_*df*" $cell]} {
        set trunk 0
      }
    }
    if {$trunk && !$inverted && $driver ne ""} {
      set output [expr {[string match "sg13g2_inv_*" [[$driver getMaster] getName]] ? "Y" : "X"}]
      lassign [$driver getLocation] x y
      lappend found [list $net [get_property [get_pins "[$driver getName]/$output"] arrival_max_rise] $x $y]
    }
  }
  return $found
}

proc pin_arrival {iterm} {
  estimate_parasitics -placement
  return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}

# SRAM clock branch
# Each clock pin gets a strong buffer of its own, placed at a trunk net's driver, so that the long
# wire to the macro is driven by a cell sized for it. The trunk nets whose rough estimate comes
# nearest the registers' mean latency less the lead are tried and timed, and the best is kept.
set lead $::env(MACRO_CLOCK_LEAD)
set mean [mean_clock_arrival clk slow]
set target [expr {$mean - $lead}]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)]
set taps {}
foreach pair $::macro_clock_pins {
  lassign $pair iterm root_name
  if {![dict exists $taps $root_name]} {
    dict set taps $root_name [trunk_nets [$block findNet $root_name]]
  }
  set inst [$iterm getInst]
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

  set name "[$inst getName]_[[$iterm getMTerm] getName]"
  regsub -all {[^A-Za-z0-9_]} $name _ name
  set buffer [odb::dbInst_create $block $master "clkmacro_$name"]
  set net [odb::dbNet_create $block "clkmacro_${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  $iterm connect $net
  $buffer setPlacementStatus PLACED

  set ranked {}
  foreach tap [dict get $taps $root_name] {
    lassign $tap tap_net arrival x y
    set distance [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
    set estimate [expr {$arrival + $::env(MACRO_CLOCK_BUFFER_DELAY) + $distance * $::env(MACRO_CLOCK_WIRE_DELAY)}]
    lappend ranked [list [expr {abs($estimate - $target)}] $tap_net $x $y]
  }
  if {[llength $ranked] == 0} {
    error "cts: no trunk net of $root_name reaches [$inst getName]"
  }
  set best ""
  set best_error Inf
  foreach candidate [lrange [lsort -real -index 0 $ranked] 0 11] {
    lassign $candidate estimate tap_net x y
    $buffer setLocation $x $y
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $tap_net
    set arrival [pin_arrival $iterm]
    set error [expr {abs($arrival - $target)}]
    puts [format "cts: try %s, %.3f ns" [$tap_net getName] $arrival]
    if {$error < $best_error} {
      set best [list $tap_net $x $y]
      set best_error $error
    }
  }
  lassign $best tap_net x y
  $buffer setLocation $x $y
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $tap_net
  $buffer setDoNotTouch 1
  puts "cts: [$inst getName]/[[$iterm getMTerm] getName] fed from [$tap_net getName]"
}
global_connect
detailed_placement
estimate_parasitics -placement

foreach pair $::macro_clock_pins {
  lassign $pair iterm
  set arrival [pin_arrival $iterm]
  puts [format "cts: %s/%s at %.3f ns, %.3f ns ahead of the registers' mean" \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] $arrival [expr {$mean - $arrival}]]
}

# setup and hold repair against the budgets of the built tree
repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
