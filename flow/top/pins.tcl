source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/top/places.tcl

lassign [die_box] die_lx die_ly die_ux die_uy
set places [top_places]

proc place_span {place} {
  lassign $place inst x
  return [list $x [expr {$x + [lindex [master_size [$inst getMaster]] 0]}]]
}

proc mterm_x {mterm} {
  set box [[lindex [$mterm getMPins] 0] getBBox]
  return [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
}

proc mterm_y {mterm} {
  set box [[lindex [$mterm getMPins] 0] getBBox]
  return [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# telemetry in line with the partitions' own telemetry pins
set partition_y [lindex [lindex $places 0] 2]
set master [[ord::get_db] findMaster potoo_corr]
foreach west [port_bits "tlm_in*"] east [port_bits "tlm_out*"] {
  place_pin -pin_name $west -layer Metal3 -force_to_die_boundary \
    -location [list $die_lx [expr {$partition_y + [mterm_y [$master findMTerm $west]]}]]
  place_pin -pin_name $east -layer Metal3 -force_to_die_boundary \
    -location [list $die_ux [expr {$partition_y + [mterm_y [$master findMTerm $east]]}]]
}

# the SRAM row, which no port may stand under
set srams [lrange $places 4 end]
set row_lx [lindex [place_span [lindex $srams 0]] 0]
set row_ux [lindex [place_span [lindex $srams end]] 1]

# top chains by clock
# The stitch cuts each clock's flops into equal strips from west to east, so the first half of the
# clk chains lie west of the centre line.
set west_chains {}
set east_chains {}
set hk_chains {}
set chain 0
foreach {clock count} $::env(SCAN_CHAINS) {
  for {set index 0} {$index < $count} {incr index} {
    set ports [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
    if {$clock ne "clk"} {
      lappend hk_chains {*}$ports
    } elseif {2 * $index < $count} {
      lappend west_chains {*}$ports
    } else {
      lappend east_chains {*}$ports
    }
    incr chain
  }
}

# each partition's chain ports, in the order of the partition's own pins
proc partition_chain_ports {inst} {
  set ports {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {![string match "scan_*" [$mterm getName]] || [$mterm getName] in {scan_en scan_mode}} {
      continue
    }
    foreach bterm [[$iterm getNet] getBTerms] {
      lappend ports [list [mterm_x $mterm] [$bterm getName]]
    }
  }
  return [lmap port [lsort -real -index 0 $ports] {lindex $port 1}]
}

# centre groups outward from the row's ends, clear of its halo
# The loop's outputs and the register port, the two widest groups, stand on opposite ends of the
# row. With both on the east end their logic crowded the strip above u_buf1 and global route
# overflowed there.
set pitch [expr {$::env(PIN_TRACKS) * [to_um [[[ord::get_db_tech] findLayer Metal2] getPitch]]}]
set halo [lindex $::env(MACRO_PLACE_HALO) 0]
set west_edge [expr {$row_lx - $halo}]
set east_edge [expr {$row_ux + $halo}]

set core_control {clk rst_n scan_en scan_mode}
set index 0
foreach port $core_control {
  place_pin -pin_name $port -layer Metal2 -force_to_die_boundary \
    -location [list [expr {$west_edge - ($index + 0.5) * $pitch}] $die_ly]
  incr index
}
set west_edge [expr {$west_edge - [llength $core_control] * $pitch}]

proc constrain_group {ports start end ordered} {
  set region [format "bottom:%.2f-%.2f" $start $end]
  if {$ordered} {
    set_io_pin_constraint -pin_names $ports -region $region -group -order
  } else {
    set_io_pin_constraint -pin_names $ports -region $region
  }
  puts [format "pins: %d ports from %.2f to %.2f um, %s" [llength $ports] $start $end [lindex $ports 0]]
}

set register_port [concat [port_bits "reg_*"] hk_clk hk_rst_n $hk_chains]
foreach {ports ordered} [list [port_bits "smp_*"] 0 [port_bits "rng_*"] 0 $west_chains 1] {
  set start [expr {$west_edge - [llength $ports] * $pitch}]
  constrain_group $ports $start $west_edge $ordered
  set west_edge $start
}

foreach {ports ordered} [list $register_port 0 $east_chains 1] {
  set end [expr {$east_edge + [llength $ports] * $pitch}]
  constrain_group $ports $east_edge $end $ordered
  set east_edge $end
}

# partitions' chains under their partition, outside the centre groups
foreach place [lrange $places 0 3] {
  lassign [place_span $place] start end
  if {$end > $west_edge && $start < $east_edge} {
    if {$west_edge - $start > $end - $east_edge} {
      set end $west_edge
    } else {
      set start $east_edge
    }
  }
  set ports [partition_chain_ports [lindex $place 0]]

  # narrowed to the partition's own scan pins, so each chain runs straight down to its port
  set pins_x {}
  foreach iterm [[lindex $place 0] getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[string match "scan_*" $name] && $name ni {scan_en scan_mode}} {
      set box [$iterm getBBox]
      lappend pins_x [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
  }
  set pins_x [lsort -real $pins_x]
  set width [expr {2 * [llength $ports] * $pitch}]
  set low [expr {max($start, [lindex $pins_x 0] - $pitch)}]
  set high [expr {min($end, [lindex $pins_x end] + $pitch)}]
  if {$high - $low < $width} {
    set centre [expr {([lindex $pins_x 0] + [lindex $pins_x end]) / 2}]
    set centre [expr {min(max($centre, $start + $width / 2), $end - $width / 2)}]
    set low [expr {$centre - $width / 2}]
    set high [expr {$centre + $width / 2}]
  }
  constrain_group $ports $low $high 1
}

place_pins -hor_layers Metal3 -ver_layers Metal2 \
  -exclude top:* -exclude left:* -exclude right:* \
  -exclude [format "bottom:%.2f-%.2f" $row_lx $row_ux]

# release 1.0's positions, which a release that replaces it must keep
if {[info exists ::env(PIN_POSITIONS)]} {
  source $::env(PIN_POSITIONS)
}

# fixed, so that the flow's own pin placement after the first global placement leaves them
foreach bterm [[ord::get_db_block] getBTerms] {
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
  }
}
