source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/macro_clock.tcl

# partitions balanced with the top's registers
# The tree builder meets each partition's clock pin with the latest register of its view, so the
# partitions' registers came out 0.27 ns ahead of the top's, and every partition output took hold
# buffers at the top. Each partition pin gets buffers in front of it until its registers' mean,
# the pin's arrival plus PARTITION_REGISTER_INSERTION, stands within CLOCK_BALANCE_TOLERANCE of the
# top's register mean. This runs after the shared script has hung the SRAMs and split the nets,
# just ahead of its timing repair.
proc top_register_mean {} {
  set arrivals {}
  foreach pin [all_registers -clock_pins -edge_triggered -clock clk] {
    set master [[[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]] getMaster]
    if {[$master isBlock]} {
      continue
    }
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  return [expr {[tcl::mathop::+ 0.0 {*}$arrivals] / [llength $arrivals]}]
}

proc balance_partitions {} {
  set block [ord::get_db_block]
  set insertion $::env(PARTITION_REGISTER_INSERTION)
  set tolerance $::env(CLOCK_BALANCE_TOLERANCE)
  set master [[ord::get_db] findMaster $::env(CLOCK_BALANCE_BUFFER)]
  estimate_parasitics -placement
  set target [top_register_mean]
  foreach inst [lsort -command compare_names [macros_of $::env(PARTITION_MASTER)]] {
    set pin [$inst findITerm clk]
    set name "[$inst getName]/clk"
    set arrival [get_property [get_pins $name] arrival_max_rise]
    puts [format "cts: %s at %.3f ns, registers at %.3f ns against the top's %.3f ns" $name $arrival \
      [expr {$arrival + $insertion}] $target]
    set added 0
    while {$target - ($arrival + $insertion) > $tolerance && $added < $::env(CLOCK_BALANCE_MAX_BUFFERS)} {
      lassign [box_center [$pin getBBox]] x y
      set buffer [odb::dbInst_create $block $master "clkbalance_[$inst getName]_[incr added]"]
      set net [odb::dbNet_create $block "clkbalance_[$inst getName]_${added}_net"]
      $net setSigType CLOCK
      [$buffer findITerm A] connect [$pin getNet]
      $pin disconnect
      $pin connect $net
      [$buffer findITerm X] connect $net
      $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] - [um 5]}]
      $buffer setPlacementStatus PLACED
      $buffer setDoNotTouch 1
      estimate_parasitics -placement
      set arrival [get_property [get_pins $name] arrival_max_rise]
    }
    puts [format "cts: %s after %d buffers at %.3f ns, registers %+.3f ns from the top's" $name $added \
      $arrival [expr {$arrival + $insertion - $target}]]
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
}

# the shared script ends in the repair, which must see the balanced tree
# Long nets left on weak drivers reached slews of 1.4 ns, where sign-off read 0.4 ns more delay than
# the flow did, so the design is repaired to REPAIR_MAX_TRANSITION first; the limit stays in the
# written constraints for the later repairs.
rename repair_timing_helper repair_timing_unbalanced
proc repair_timing_helper {args} {
  balance_partitions
  set_max_transition $::env(REPAIR_MAX_TRANSITION) [current_design]
  repair_design_helper
  repair_timing_unbalanced {*}$args
}
source $::env(FLOW_DIR)/cts_repair.tcl
