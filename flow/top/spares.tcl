# points along the long nets
# Repair buffers the top's long nets in the gaps of the spine, away from every cell that the groups
# cover at placement, and one such buffer lay 221 um from the nearest group. Each load farther than
# SPARE_COVER_LENGTH from its driver adds points every SPARE_COVER_STEP along the path from the
# driver, first across and then up or down, outside the macros and their halos.
proc spare_cover_points {} {
  set block [ord::get_db_block]
  set length [um $::env(SPARE_COVER_LENGTH)]
  set step [um $::env(SPARE_COVER_STEP)]
  set halo [um $::env(SPARE_COVER_HALO)]
  set blocked {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }

  set points {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getBBox]
      } else {
        lappend loads [$iterm getBBox]
      }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        if {[$bterm getIoType] eq "INPUT"} {
          set driver [$bpin getBBox]
        } else {
          lappend loads [$bpin getBBox]
        }
      }
    }
    if {$driver eq ""} {
      continue
    }
    set x0 [expr {([$driver xMin] + [$driver xMax]) / 2}]
    set y0 [expr {([$driver yMin] + [$driver yMax]) / 2}]
    foreach load $loads {
      set x1 [expr {([$load xMin] + [$load xMax]) / 2}]
      set y1 [expr {([$load yMin] + [$load yMax]) / 2}]
      set span [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      if {$span <= $length} {
        continue
      }
      for {set travel $step} {$travel < $span} {incr travel $step} {
        if {$travel <= abs($x1 - $x0)} {
          set x [expr {$x0 + ($x1 > $x0 ? $travel : -$travel)}]
          set y $y0
        } else {
          set x $x1
          set rest [expr {$travel - abs($x1 - $x0)}]
          set y [expr {$y0 + ($y1 > $y0 ? $rest : -$rest)}]
        }
        set inside 0
        foreach box $blocked {
          lassign $box left bottom right top
          if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
            set inside 1
            break
          }
        }
        if {!$inside} {
          lappend points [list [to_um $x] [to_um $y]]
        }
      }
    }
  }
  puts "spares: [llength $points] points along nets longer than $::env(SPARE_COVER_LENGTH) um"
  return $points
}

source $::env(FLOW_DIR)/spares.tcl
