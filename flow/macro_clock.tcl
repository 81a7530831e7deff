# SRAM clock pins, clock gates and the registers around each macro

proc is_sram {master} {
  return [string match "RM_IHPSG13_*" [$master getName]]
}

proc is_clock_buffer {master} {
  return [regexp {^sg13g2_(buf|inv)_} [$master getName]]
}

proc is_clock_gate {master} {
  return [expr {[$master getName] in $::env(CLOCK_GATE_CELLS)}]
}

# clock pins of every SRAM by port, {instance port iterms}
# A port's functional and BIST clocks share one branch, because the RTL ties both to the core clock
# and the BIST inputs are timed against the BIST clock.
proc macro_clock_ports {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_sram [$inst getMaster]]} {
      continue
    }
    set ports [dict create]
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      if {[string match "*_CLK" $name]} {
        dict lappend ports [lindex [split $name _] 0] $iterm
      }
    }
    dict for {port iterms} $ports {
      lappend found [list $inst $port $iterms]
    }
  }
  return $found
}

proc box_center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# loads of a clock net below its buffers and inverters
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_clock_buffer [$inst getMaster]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[clock_sinks [$output getNet]]
        }
      }
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc gate_output {gate} {
  foreach iterm [$gate getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "clock gate [$gate getName] has no output"
}

# clock gates that drive a clock, spares left out
proc clock_gates {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_clock_gate [$inst getMaster]] && [[gate_output $inst] getNet] ne "NULL"} {
      lappend found $inst
    }
  }
  return $found
}

# gates between a gate and the clock port
proc gate_depth {gate} {
  set depth 0
  set seen {}
  set inst $gate
  while {1} {
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return $depth
    }
    set driver ""
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || $driver in $seen} {
      return $depth
    }
    lappend seen $driver
    if {[is_clock_gate [$driver getMaster]]} {
      incr depth
    } elseif {![is_clock_buffer [$driver getMaster]]} {
      return $depth
    }
    set inst $driver
  }
}

# the macro's parent in the hierarchy, whose registers serve its pins
proc macro_parent {name} {
  if {![regexp {^(.+)[./][^./]+$} $name -> parent]} {
    error "macro $name has no parent instance"
  }
  return $parent
}

# wrapper registers on a macro's pins, {pin {cells} capture {cells}}, with their clock pins in clock_pins
# Pin registers reach a data input of the macro, capture registers are reached from its outputs, and
# either must sit in the wrapper, so a path through other logic adds none.
proc macro_registers {macro clock_pins_name} {
  upvar 1 $clock_pins_name clock_pins
  if {![info exists clock_pins]} {
    set clock_pins [dict create]
    foreach pin [all_registers -clock_pins -edge_triggered] {
      dict set clock_pins [get_full_name [get_property $pin instance]] $pin
    }
  }
  set parent [macro_parent $macro]
  set inputs {}
  set outputs {}
  foreach pin [get_pins -of_objects [get_cells $macro]] {
    set name [get_property $pin lib_pin_name]
    set direction [get_property $pin direction]
    if {$direction eq "input" && ![string match "*_CLK" $name]} {
      lappend inputs $pin
    } elseif {$direction eq "output"} {
      lappend outputs $pin
    }
  }
  set found [dict create pin {} capture {}]
  foreach {kind cells} [list \
      pin [get_fanin -to $inputs -startpoints_only -only_cells] \
      capture [get_fanout -from $outputs -endpoints_only -only_cells]] {
    foreach cell $cells {
      set name [get_full_name $cell]
      if {$name ne $macro && [dict exists $clock_pins $name] &&
          ([string first "$parent." $name] == 0 || [string first "$parent/" $name] == 0)} {
        dict lappend found $kind $name
      }
    }
  }
  return $found
}

proc mean {values} {
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
}
