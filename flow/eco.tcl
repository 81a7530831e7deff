# Release 1.2 on release 1.1's routed and filled top, in metal alone: the lock qualification in
# code_dll on the spare cells of group g27 and ID version 2 in the register read data on group g19
# (doc/plan.rst, "Spare cells"). No cell is added, moved or resized.
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set touched [dict create]

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

# pin to net; both the old and the new net lose their wires
proc hook {inst_name pin net_name} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: no pin $pin on $inst_name"
  }
  # spares and their ties are do-not-touch, and stay so once joined
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] 1
    set old_kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_kept
  }
  if {$net_name ne ""} {
    set net [$::block findNet $net_name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $::block $net_name]
      $net setSigType SIGNAL
    }
    set net_kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $net_kept
    dict set ::touched $net_name 1
  }
  $inst setDoNotTouch $kept
  puts "eco: $inst_name/$pin [expr {$old eq "NULL" ? "open" : [$old getName]}] -> [expr {$net_name eq "" ? "open" : $net_name}]"
}

source $::env(FASTROUTE_TCL)
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# lock qualification
# lock_prev (spare flop P) holds the comparison of the last update of the run: P' = U ? above : P & !clear,
# with U the update and clear the reset, start and stop. The old cone keeps rng_lock and sees
# above & P in place of above. P hangs on a leaf inverter of its own off code_dll's gated tree,
# since every leaf of that tree already drives eight registers.
set dll u_code_dll
set lock "$dll.rng_lock\$_SDFFE_PP0P_"
set above_n _07949_
set update _01375_
set running net5230

hook spare_g27_inv_0 A $above_n
hook spare_g27_inv_0 Y eco_lock_above
hook spare_g27_nand2_0 A eco_lock_above
hook spare_g27_nand2_0 B eco_lock_prev
hook spare_g27_nand2_0 Y eco_lock_qualified_n
hook _15484_ A2 eco_lock_qualified_n

hook spare_g27_aoi21_0 A1 $running
hook spare_g27_aoi21_0 A2 eco_lock_prev
hook spare_g27_aoi21_0 Y eco_lock_keep_n
hook spare_g27_mux2_0 S $update
hook spare_g27_mux2_0 A0 eco_lock_keep_n
hook spare_g27_mux2_0 A1 $above_n
hook spare_g27_mux2_0 X eco_lock_prev_next_n
hook spare_g27_xor2_0 A eco_lock_prev_next_n
hook spare_g27_xor2_0 B spare_g27_tiehi_0_net
hook spare_g27_xor2_0 X eco_lock_prev_next

hook spare_g27_invx4_0 A clknet_4_10__f__00733_
hook spare_g27_invx4_0 Y eco_lock_clk
hook spare_g27_sdff_0 CLK eco_lock_clk
hook spare_g27_sdff_0 D eco_lock_prev_next
hook spare_g27_sdff_0 Q eco_lock_prev

# lock_prev joins rng_lock's chain just ahead of it
set chain_in [[[$block findInst $lock] findITerm SCD] getNet]
hook spare_g27_sdff_0 SCD [$chain_in getName]
hook spare_g27_sdff_0 SCE net4535
hook $lock SCD eco_lock_prev

# ID version 2: the ID term leaves read data bit 8 and joins bit 9
set id_read _01287_
hook _09103_ C1 spare_g19_tielo_0_net
hook _09126_ Y ""
hook spare_g19_aoi21_0 A1 net2255
hook spare_g19_aoi21_0 A2 net2685
hook spare_g19_aoi21_0 B1 $id_read
hook spare_g19_aoi21_0 Y _01593_

# fill clears from every box that a touched net may route in, on the layers the router uses
set layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set margin [expr {int(5.0 * $dbu)}]
set boxes {}
foreach name [lsort [dict keys $touched]] {
  set net [find_net $name]
  set box [$net getTermBBox]
  if {[$box xMax] < [$box xMin]} {
    continue
  }
  lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "potoo_corr"} {
    set partition [$inst getBBox]
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      if {$x2 > [$partition xMin] && $x1 < [$partition xMax] && $y2 > [$partition yMin] && $y1 < [$partition yMax]} {
        error "eco: a fill box reaches [$inst getName]"
      }
    }
  }
}
set before [dict create]
foreach fill [$block getFills] {
  dict incr before [[$fill getTechLayer] getName]
}
foreach layer [lsort [dict keys $before]] {
  puts "eco: fill shapes on $layer before: [dict get $before $layer]"
}
set removed [dict create]
foreach fill [$block getFills] {
  set layer [[$fill getTechLayer] getName]
  if {[lsearch $layers $layer] < 0} {
    continue
  }
  set rect [$fill getRect]
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {[$rect xMax] > $x1 && [$rect xMin] < $x2 && [$rect yMax] > $y1 && [$rect yMin] < $y2} {
      dict incr removed $layer
      odb::dbFill_destroy $fill
      break
    }
  }
}
foreach layer $layers {
  puts "eco: fill removed on $layer: [expr {[dict exists $removed $layer] ? [dict get $removed $layer] : 0}]"
}

# wires of the touched nets go, and the router joins them again
foreach name [lsort [dict keys $touched]] {
  set net [find_net $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets rerouted: [lsort [dict keys $touched]]"
global_route -end_incremental

set_propagated_clock [all_clocks]
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
  -verbose 1
set antennas [check_antennas]
if {$antennas > 0} {
  error "eco: $antennas antenna violations after routing"
}

# fill again inside each box, 1 um in from its edge, with the rules of Metal2 to Metal5
foreach box $boxes {
  lassign $box x1 y1 x2 y2
  set inset $dbu
  density_fill -rules $::env(ECO_FILL_RULES) \
    -area [list [expr {($x1 + $inset) / double($dbu)}] [expr {($y1 + $inset) / double($dbu)}] \
             [expr {($x2 - $inset) / double($dbu)}] [expr {($y2 - $inset) / double($dbu)}]]
}
set added [dict create]
foreach fill [$block getFills] {
  dict incr added [[$fill getTechLayer] getName]
}
foreach layer [lsort [dict keys $added]] {
  puts "eco: fill shapes on $layer after: [dict get $added $layer]"
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
