# capture registers of the SRAM reads, moved to their macros' pins before the design repair
# (doc/plan.rst, "SRAM read margin")
# Global placement drew the sample buffers' capture registers towards the pair select, up to 1.4 mm
# from their macro, so that the read, which has the least margin of the chip, also carried the wire.
# The cells from each data output to its capture register go beside the pin, and the wire moves to
# the paths after the register, which have nanoseconds to spare.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set offset [expr {round($::env(CAPTURE_OFFSET) * $dbu)}]

proc capture_cone {net depth} {
  set cells {}
  if {$depth == 0} {
    return $cells
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || ![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    lappend cells $inst
    if {[regexp {^sg13g2_s?df} [$master getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend cells {*}[capture_cone [$output getNet] [expr {$depth - 1}]]
      }
    }
  }
  return $cells
}

set moved 0
foreach inst [$block getInsts] {
  if {![string match $::env(CAPTURE_MACROS) [[$inst getMaster] getName]]} {
    continue
  }
  set macro_box [$inst getBBox]
  set macro_ly [$macro_box yMin]
  set macro_uy [$macro_box yMax]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    # the pins face the spine: north of a macro in the south rows
    set y [expr {[$box yMax] >= $macro_uy - $dbu ? $macro_uy + $offset : $macro_ly - $offset}]
    foreach cell [lsort -unique [capture_cone [$iterm getNet] 5]] {
      if {[$cell getPlacementStatus] eq "PLACED"} {
        $cell setLocation $x $y
        incr moved
      }
    }
  }
  puts "sram capture: [$inst getName] done"
}
puts "sram capture: $moved cells moved beside their macros' outputs"
