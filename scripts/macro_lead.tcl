# lead of each SRAM clock over its wrapper registers, and hold at every macro input, one mode and corner a session

source [file join [file dirname [info script]] .. flow macro_clock.tcl]

set report $::env(LEAD_REPORT)
set failures {}

foreach lib $::env(LEAD_LIBS) {
  read_liberty $lib
}
read_db $::env(LEAD_ODB)
set ::clock_tree_built 1
read_sdc $::env(LEAD_SDC)
set_propagated_clock [all_clocks]

# routed layouts by their extraction, earlier ones by their global routes
if {$::env(LEAD_SPEF) ne ""} {
  read_spef $::env(LEAD_SPEF)
} else {
  source $::env(LEAD_RC)
  estimate_parasitics -global_routing
}
set parasitics $::env(LEAD_PARASITICS)

set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[is_sram [$inst getMaster]]} {
    lappend macros [$inst getName]
  }
}
set macros [lsort $macros]
if {[llength $macros] == 0} {
  error "macro lead: no SRAM in $::env(LEAD_ODB)"
}

set out [open $report w]
puts $out "stage [file tail $::env(LEAD_ODB)], $parasitics; mode $::env(LEAD_MODE), corner $::env(LEAD_CORNER)"
puts $out ""
puts $out [format "%-32s %-12s %9s %9s %9s %9s %9s %8s" macro "clock pin" "clock ns" "pin regs" "capture" "regs ns" \
  "spread ns" "lead ns"]

foreach macro $macros {
  set registers [macro_registers $macro clock_pins]
  set cells [concat [dict get $registers pin] [dict get $registers capture]]
  if {[llength [dict get $registers pin]] == 0 || [llength [dict get $registers capture]] == 0} {
    lappend failures "$macro has [llength [dict get $registers pin]] pin and [llength [dict get $registers capture]] capture registers"
    continue
  }
  set arrivals [lmap cell $cells {get_property [dict get $clock_pins $cell] arrival_max_rise}]
  set clocks 0
  foreach pin [get_pins -of_objects [get_cells $macro]] {
    set name [get_property $pin lib_pin_name]
    if {![string match "*_CLK" $name]} {
      continue
    }
    set clock [get_property $pin arrival_max_rise]
    if {![string is double -strict $clock]} {
      lappend failures "$macro/$name has no clock arrival"
      continue
    }
    incr clocks
    puts $out [format "%-32s %-12s %9.3f %9d %9d %9.3f %9.3f %8.3f" $macro $name $clock \
      [llength [dict get $registers pin]] [llength [dict get $registers capture]] [mean $arrivals] \
      [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}] [expr {[mean $arrivals] - $clock}]]
  }
  if {$clocks == 0} {
    lappend failures "$macro has no clock pin"
  }
}

# functional and BIST clock pins of each port
puts $out ""
puts $out [format "%-32s %-4s %-12s %9s %-12s %9s %9s" macro port "clock pin" "clock ns" "BIST pin" "BIST ns" "lag ns"]
foreach macro $macros {
  set arrivals [dict create]
  foreach pin [get_pins -of_objects [get_cells $macro]] {
    set name [get_property $pin lib_pin_name]
    if {[string match "*_CLK" $name]} {
      dict set arrivals $name [get_property $pin arrival_max_rise]
    }
  }
  foreach name [lsort [dict keys $arrivals]] {
    if {[string match "*_BIST_CLK" $name]} {
      continue
    }
    set port [string range $name 0 end-4]
    set bist ${port}_BIST_CLK
    if {![dict exists $arrivals $bist]} {
      lappend failures "$macro port $port has no BIST clock pin"
      continue
    }
    set clock [dict get $arrivals $name]
    set late [dict get $arrivals $bist]
    if {![string is double -strict $clock] || ![string is double -strict $late]} {
      lappend failures "$macro port $port has no arrival at $name or $bist"
      continue
    }
    puts $out [format "%-32s %-4s %-12s %9.3f %-12s %9.3f %9.3f" $macro $port $name $clock $bist $late \
      [expr {round(($late - $clock) * 1000.0) / 1000.0}]]
  }
}

# hold at every input pin of the macros
# Pins tied to a constant have no path. A_BIST_EN and B_BIST_EN have no check in the kit's Liberty,
# and are listed as unchecked.
puts $out ""
puts $out [format "%-32s %-18s %9s  %s" macro pin "hold ns" from]
set untimed {}
set worst Inf
foreach macro $macros {
  set inputs {}
  foreach pin [get_pins -of_objects [get_cells $macro]] {
    if {[get_property $pin direction] eq "input" && ![string match "*_CLK" [get_property $pin lib_pin_name]]} {
      lappend inputs $pin
    }
  }
  set found [dict create]
  foreach path [sta::find_timing_paths -path_delay min -to $inputs -group_path_count [expr {4 * [llength $inputs]}] \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set name [get_full_name [get_property $path endpoint]]
    if {![dict exists $found $name]} {
      dict set found $name [list [get_property $path slack] [get_full_name [get_property $path startpoint]]]
    }
  }
  foreach pin $inputs {
    set name [get_full_name $pin]
    set short [get_property $pin lib_pin_name]
    if {[dict exists $found $name]} {
      lassign [dict get $found $name] slack start
      puts $out [format "%-32s %-18s %9.3f  %s" $macro $short $slack $start]
      if {$slack < $worst} {
        set worst $slack
        set worst_pin $name
      }
      if {$slack < 0} {
        lappend failures "hold at $name is $slack ns"
      }
    } else {
      set kind constant
      foreach cell [get_fanin -to $pin -startpoints_only -only_cells] {
        if {[get_full_name $cell] ne $macro && [dict exists $clock_pins [get_full_name $cell]]} {
          set kind unchecked
        }
      }
      regsub {\[\d+\]$} $short {} group
      dict set untimed "$macro $kind" $group 1
    }
  }
}
puts $out ""
dict for {key groups} $untimed {
  puts $out "[lindex $key 0]: [lindex $key 1] [join [dict keys $groups] { }]"
}
if {$worst == Inf} {
  lappend failures "no macro input pin has a hold check"
} else {
  puts $out [format "worst hold %.3f ns at %s" $worst $worst_pin]
}
foreach failure $failures {
  puts $out "FAIL: $failure"
}
close $out

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "macro lead: $failure"
  }
  exit 1
}
