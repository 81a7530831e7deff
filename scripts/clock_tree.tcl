# insertion delay and skew of each clock, clock gate and SRAM across both levels, one corner a session

set corner $::env(FLAT_CORNER)
set report $::env(CLOCK_REPORT)

source [file join [file dirname [info script]] flat_design.tcl]
source [file join [file dirname [info script]] .. flow macro_clock.tcl]

set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# The chip balances its own tree against nominal delays, so the on-chip derates of the SDC are
# taken off before the arrivals are read.
unset_timing_derate

# rising-edge arrival at every flop's clock pin by partition copy or top, the SRAMs left out since
# their clocks lead on purpose
proc arrivals {clock} {
  set found [dict create potoo_rng {}]
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set cell [get_property [get_property $pin instance] ref_name]
    if {[string match "RM_IHPSG13_*" $cell]} {
      continue
    }
    if {![regexp {^(u_corr[0-9]+)/} [get_full_name $pin] whole owner]} {
      set owner potoo_rng
      if {![string match "spare_g*" [get_full_name $pin]]} {
        dict lappend ::used $clock [get_property $pin arrival_max_rise]
      }
    }
    dict lappend found $owner [get_property $pin arrival_max_rise]
  }
  return $found
}

proc levels {found} {
  set corr {}
  dict for {owner values} $found {
    if {$owner ne "potoo_rng"} {
      lappend corr {*}$values
    }
  }
  return [dict create potoo_rng [dict get $found potoo_rng] potoo_corr $corr]
}

proc summary {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [format "%9d %8.3f %8.3f %8.3f %8.3f" [llength $values] $low $high $mean [expr {$high - $low}]]
}

set out [open $report w]
puts $out "clock tree at $corner, mode $::env(FLAT_MODE), rising edge, no derates"
puts $out [format "%-8s %-12s %9s %8s %8s %8s %8s" clock level registers "min ns" "max ns" "mean ns" "skew ns"]
set missing {}
set owners [dict create]
set ::used [dict create]
foreach clock $::env(CLOCK_NAMES) {
  set found [arrivals $clock]
  dict set owners $clock $found
  set all [concat {*}[dict values $found]]
  if {[llength $all] == 0} {
    lappend missing $clock
    continue
  }
  dict for {level values} [levels $found] {
    if {[llength $values] > 0} {
      puts $out [format "%-8s %-12s %s" $clock $level [summary $values]]
    }
  }
  # the top's registers that carry data, its spare flops left out
  if {[dict exists $::used $clock]} {
    puts $out [format "%-8s %-12s %s" $clock potoo_rng_used [summary [dict get $::used $clock]]]
  }
  puts $out [format "%-8s %-12s %s" $clock all [summary $all]]
}

# each partition copy's clk registers against the top's own, and the arrival at the copy's clock pin
set partition_clock clk
puts $out ""
puts $out [format "%-8s %9s %8s %8s %8s %8s" partition registers "pin ns" "mean ns" "top ns" "diff ns"]
set found [expr {[dict exists $owners $partition_clock] ? [dict get $owners $partition_clock] : {}}]
if {![dict exists $found potoo_rng] || [llength [dict get $found potoo_rng]] == 0} {
  lappend missing "the top at $partition_clock"
} else {
  set top_mean [mean [dict get $found potoo_rng]]
  foreach copy $copies {
    set pin [get_pins -quiet $copy/$partition_clock]
    set arrival [expr {[llength $pin] == 1 ? [get_property $pin arrival_max_rise] : ""}]
    if {![dict exists $found $copy] || $arrival eq ""} {
      lappend missing "$copy at $partition_clock"
      continue
    }
    set values [dict get $found $copy]
    puts $out [format "%-8s %9d %8.3f %8.3f %8.3f %8.3f" $copy [llength $values] $arrival [mean $values] $top_mean \
      [expr {[mean $values] - $top_mean}]]
  }
}

# each clock gate's subtree, spares left out
puts $out ""
puts $out [format "%-40s %9s %8s %8s %8s %8s %8s" gate registers "gate ns" "min ns" "max ns" "mean ns" "skew ns"]
set register_pins [dict create]
foreach pin [all_registers -clock_pins -edge_triggered] {
  dict set register_pins [get_full_name $pin] 1
}
set gates 0
foreach gate [lsort [lmap cell [get_cells -quiet * -filter "ref_name =~ $::env(CLOCK_GATE_CELLS)"] {get_full_name $cell}]] {
  set output [get_pins -of_objects [get_cells $gate] -filter "direction == output"]
  set values {}
  foreach pin [get_fanout -from $output -endpoints_only] {
    if {[dict exists $register_pins [get_full_name $pin]]} {
      lappend values [get_property $pin arrival_max_rise]
    }
  }
  if {[llength $values] == 0} {
    continue
  }
  incr gates
  set clock [get_property [get_pins -of_objects [get_cells $gate] -filter "lib_pin_name == CLK"] arrival_max_rise]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  puts $out [format "%-40s %9d %8.3f %8.3f %8.3f %8.3f %8.3f" $gate [llength $values] $clock $low $high [mean $values] \
    [expr {$high - $low}]]
}
if {$gates == 0} {
  lappend missing "a clock gate"
}

# each SRAM clock pin against the wrapper registers of its macro
puts $out ""
puts $out [format "%-40s %-11s %10s %9s %8s" macro "clock pin" "arrival ns" "regs ns" "lead ns"]
foreach macro [lsort [lmap cell [get_cells -quiet * -filter "ref_name =~ RM_IHPSG13_*"] {get_full_name $cell}]] {
  set registers [macro_registers $macro clock_pins]
  set cells [concat [dict get $registers pin] [dict get $registers capture]]
  if {[llength $cells] == 0} {
    lappend missing "the registers of $macro"
    continue
  }
  set mean [mean [lmap cell $cells {get_property [dict get $clock_pins $cell] arrival_max_rise}]]
  foreach pin [get_pins -of_objects [get_cells $macro]] {
    set name [get_property $pin lib_pin_name]
    if {[string match "*_CLK" $name]} {
      set arrival [get_property $pin arrival_max_rise]
      puts $out [format "%-40s %-11s %10.3f %9.3f %8.3f" $macro $name $arrival $mean [expr {$mean - $arrival}]]
    }
  }
}
close $out

set handle [open $report]
puts -nonewline [read $handle]
close $handle
if {[llength $missing] > 0} {
  puts "clock tree: no register of [join $missing {, }] at $corner"
  exit 1
}
