# The fill step does not see placement obstructions, so fill over a partition copy, where the
# partition brings its own, and fill on TopMetal2 across the top's straps over a partition, is
# taken out here. The partition then fills TopMetal2 in the lanes between those straps itself.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set um [expr {double($dbu)}]

# keep-outs: partition copies on every layer, the top's TopMetal2 strap bands in a partition
set keepouts {}
set spacing [expr {int(3.2 * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "potoo_corr"} {
    set box [$inst getBBox]
    lappend keepouts [list * [expr {[$box xMin] - $spacing}] [expr {[$box yMin] - $spacing}] \
      [expr {[$box xMax] + $spacing}] [expr {[$box yMax] + $spacing}]]
  }
}
set bands {}
if {[info exists ::env(FILL_TM2_BANDS)]} {
  lassign $::env(FILL_TM2_BANDS) offset pitch half
  for {set centre $offset} {$centre - $half < [$die yMax] / $um} {set centre [expr {$centre + $pitch}]} {
    set low [expr {int(round(($centre - $half) * $dbu))}]
    set high [expr {int(round(($centre + $half) * $dbu))}]
    lappend bands [list $low $high]
    lappend keepouts [list TopMetal2 [$die xMin] $low [$die xMax] $high]
  }
}

set removed 0
foreach fill [$block getFills] {
  set layer [[$fill getTechLayer] getName]
  set rect [$fill getRect]
  foreach keepout $keepouts {
    lassign $keepout on x1 y1 x2 y2
    if {($on eq "*" || $on eq $layer) && [$rect xMax] > $x1 && [$rect xMin] < $x2 \
        && [$rect yMax] > $y1 && [$rect yMin] < $y2} {
      odb::dbFill_destroy $fill
      incr removed
      break
    }
  }
}
puts "fill keep-out: $removed fill shapes removed"

# TopMetal2 lanes of a partition: rows of 8 um squares 3.4 um apart, a 5 um row where 8 does not fit
if {[llength $bands] > 0} {
  set layer [$tech findLayer TopMetal2]
  foreach fill [$block getFills] {
    if {[[$fill getTechLayer] getName] eq "TopMetal2"} {
      odb::dbFill_destroy $fill
    }
  }
  set edge [expr {int(2.0 * $dbu)}]
  set gap [expr {int(3.4 * $dbu)}]
  set lanes {}
  set bottom [expr {[$die yMin] + $edge}]
  foreach band $bands {
    lappend lanes [list $bottom [lindex $band 0]]
    set bottom [lindex $band 1]
  }
  lappend lanes [list $bottom [expr {[$die yMax] - $edge}]]
  set added 0
  foreach lane $lanes {
    lassign $lane y y_top
    foreach height [list 8.0 8.0 8.0 5.0] {
      set rise [expr {int($height * $dbu)}]
      if {$y + $rise > $y_top} {
        continue
      }
      for {set x [expr {[$die xMin] + $edge}]} {$x + 8 * $dbu <= [$die xMax] - $edge} {incr x [expr {8 * $dbu + $gap}]} {
        odb::dbFill_create $block 0 0 $layer $x $y [expr {$x + 8 * $dbu}] [expr {$y + $rise}]
        incr added
      }
      set y [expr {$y + $rise + $gap}]
    }
  }
  puts "fill keep-out: $added TopMetal2 fill shapes in [llength $lanes] lanes"
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
