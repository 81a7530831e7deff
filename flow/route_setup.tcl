source $::env(FLOW_DIR)/common.tcl

# layer adjustments for global route only
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# antenna diodes at the partition's pins
# The abstract of a partition carries no antenna values, so a net that crosses its edge is judged
# on one side only. A diode goes beside each input of the partition and, at the top, beside each
# gate that a partition drives.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set count 0

proc add_diode {net x y} {
  upvar 1 block block diode diode count count
  set inst [odb::dbInst_create $block $diode "pin_diode_$count"]
  [$inst findITerm A] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr count
}

proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set partitions [macros_of potoo_corr]
if {[llength $partitions] == 0} {
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND} || [$bterm getNet] eq "NULL"} {
      continue
    }
    # beside the first load, where the pin's wire meets the partition's gates
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [box_centre [[$iterm getInst] getBBox]] x y
        add_diode [$bterm getNet] $x $y
        break
      }
    }
  }
} else {
  foreach partition $partitions {
    foreach iterm [$partition getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isInputSignal]} {
        lassign [box_centre [$iterm getBBox]] x y
        add_diode $net $x $y
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
            lassign [box_centre [[$load getInst] getBBox]] x y
            add_diode $net $x $y
          }
        }
      }
    }
  }
}
puts "route: $count antenna diodes at partition pins"

global_connect
detailed_placement
check_placement
