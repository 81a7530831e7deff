set boxes [lmap inst $banks {$inst getBBox}]
set channel_lx [to_um [[lindex $boxes 0] xMin]]
set channel_ux [to_um [[lindex $boxes 0] xMax]]
set channel_ly [to_um [tcl::mathfunc::min {*}[lmap box $boxes {$box yMax}]]]
set channel_uy [to_um [tcl::mathfunc::max {*}[lmap box $boxes {$box yMin}]]]

set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  lassign [$inst getLocation] x y
  set x [to_um $x]
  set y [to_um $y]
  if {$x >= $channel_lx && $x < $channel_ux && $y >= $channel_ly && $y < $channel_uy} {
    set cell_area [expr {$cell_area + [master_area [$inst getMaster]]}]
  }
}
set channel_area [expr {($channel_ux - $channel_lx) * ($channel_uy - $channel_ly)}]
puts [format "channel: %.1f x %.1f um, cell density %.1f%%" \
  [expr {$channel_ux - $channel_lx}] [expr {$channel_uy - $channel_ly}] [expr {100.0 * $cell_area / $channel_area}]]
puts [format "channel box: %.2f %.2f %.2f %.2f" $channel_lx $channel_ly $channel_ux $channel_uy]

# wire demand in the channel, each net's length spread evenly over its box
set horizontal 0.0
set vertical 0.0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
    lappend ys [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {[llength $xs] < 2} {
    continue
  }
  set lx [tcl::mathfunc::min {*}$xs]
  set ux [tcl::mathfunc::max {*}$xs]
  set ly [tcl::mathfunc::min {*}$ys]
  set uy [tcl::mathfunc::max {*}$ys]
  set overlap_x [expr {min($ux, $channel_ux) - max($lx, $channel_lx)}]
  set overlap_y [expr {min($uy, $channel_uy) - max($ly, $channel_ly)}]
  if {$overlap_x <= 0 || $overlap_y <= 0} {
    continue
  }
  set share [expr {$overlap_x * $overlap_y / (max($ux - $lx, 0.48) * max($uy - $ly, 3.78))}]
  set horizontal [expr {$horizontal + ($ux - $lx) * $share}]
  set vertical [expr {$vertical + ($uy - $ly) * $share}]
}

# Metal3 and Metal5 run across, Metal2 and Metal4 up and down
set across [expr {$channel_area * 2 / 0.48}]
set upright [expr {$channel_area * 2 / 0.42}]
puts [format "channel: wire demand %.0f%% of the tracks across and %.0f%% of those upright" \
  [expr {100.0 * $horizontal / $across}] [expr {100.0 * $vertical / $upright}]]
