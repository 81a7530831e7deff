# Every spare but the register, and every tie cell and tie net, is marked
# do-not-touch against repair. The register is left free, because a do-not-touch
# register stops the tree builder, and it sits on the clock net with its data
# and scan enable tied low, so that it joins no chain.

source $::env(FLOW_DIR)/common.tcl

set kinds_file [open $::env(FLOW_DIR)/spare_kinds.txt r]
set spare_kinds [string trim [read $kinds_file]]
close $kinds_file
set physical_only {sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
foreach name {SPARE_RADIUS SPARE_PLACE_RADIUS SPARE_TIE_FANOUT SPARE_CLOCK} {
  if {![info exists ::env($name)]} {
    error "spares: $name is not set"
  }
}

# group sites a little inside the checked radius, for legalization and later buffers
set cells_file $::env(RESULTS_DIR)/spare_cells.txt
set sites_file $::env(RESULTS_DIR)/spare_sites.txt
set out [open $cells_file w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  set skip 0
  foreach pattern $physical_only {
    if {[string match $pattern [$master getName]]} {
      set skip 1
    }
  }
  if {$skip} {
    continue
  }
  set box [$inst getBBox]
  puts $out [format "%.3f %.3f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
# ports and macro pins too, since repair later puts buffers and diodes beside them
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    puts $out [format "%.3f %.3f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    puts $out [format "%.3f %.3f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
}
# points that the level adds, where repair may put cells that none of the above is near
if {[llength [info procs spare_cover_points]] > 0} {
  foreach point [spare_cover_points] {
    puts $out [format "%.3f %.3f" {*}$point]
  }
}
close $out
puts [exec python3 $::env(FLOW_DIR)/spare_sites.py --cells $cells_file \
  --radius $::env(SPARE_PLACE_RADIUS) --out $sites_file]

set clock_bterm [$block findBTerm $::env(SPARE_CLOCK)]
if {$clock_bterm eq "NULL"} {
  error "spares: no port $::env(SPARE_CLOCK)"
}
set clock_net [$clock_bterm getNet]
set lo_master [$db findMaster sg13g2_tielo]
set hi_master [$db findMaster sg13g2_tiehi]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

proc spare_place {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set fanout $::env(SPARE_TIE_FANOUT)
set group 0
set spares 0
set ties 0
set in [open $sites_file r]
while {[gets $in line] >= 0} {
  lassign $line sx sy
  set tag [format "spare_g%02d" $group]
  # the group in one row, centred on its site
  set width 0
  foreach {kind master_name} $spare_kinds {
    set width [expr {$width + [[$db findMaster $master_name] getWidth]}]
  }
  set x [expr {int(round(($sx * $dbu - $width / 2.0) / $site_width)) * $site_width}]
  set y [expr {int(round($sy * $dbu / $row_height)) * $row_height}]
  set lo_pins {}
  set hi_pins {}
  set untouched {}
  set count {}
  foreach {kind master_name} $spare_kinds {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no master $master_name"
    }
    set k [expr {[dict exists $count $kind] ? [dict get $count $kind] : 0}]
    dict set count $kind [expr {$k + 1}]
    set inst [odb::dbInst_create $block $master ${tag}_${kind}_$k]
    spare_place $inst $x $y
    set x [expr {$x + [$master getWidth]}]
    incr spares
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [$mterm getName]
      if {$kind eq "sdff" && $pin eq "CLK"} {
        $iterm connect $clock_net
      } elseif {$kind eq "sdff" && $pin eq "RESET_B"} {
        lappend hi_pins $iterm
      } else {
        lappend lo_pins $iterm
      }
    }
    if {$kind ne "sdff"} {
      lappend untouched $inst
    }
  }
  # tie cells, each driving at most SPARE_TIE_FANOUT inputs
  foreach {kind tie_master pins} [list tielo $lo_master $lo_pins tiehi $hi_master $hi_pins] {
    set out_pin [expr {$kind eq "tielo" ? "L_LO" : "L_HI"}]
    for {set first 0; set k 0} {$first < [llength $pins]} {incr first $fanout; incr k} {
      set tie [odb::dbInst_create $block $tie_master ${tag}_${kind}_$k]
      spare_place $tie $x $y
      set x [expr {$x + [$tie_master getWidth]}]
      set net [odb::dbNet_create $block ${tag}_${kind}_${k}_net]
      [$tie findITerm $out_pin] connect $net
      foreach iterm [lrange $pins $first [expr {$first + $fanout - 1}]] {
        $iterm connect $net
      }
      lappend untouched $tie $net
      incr ties
    }
  }
  # marked once connected, since a do-not-touch pin takes no new net
  foreach object $untouched {
    $object setDoNotTouch 1
  }
  incr group
}
close $in
puts "spares: $group groups, $spares spare cells, $ties tie cells, clock [$clock_net getName]"
