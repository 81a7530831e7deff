# repeaters of the sample broadcast and the seed state, planned before the design repair (doc/plan.rst,
# "Sample broadcast")
# Each net that reaches the partitions' BROADCAST_PINS leaves its driver through one buffer a side, west
# and east, and runs along the spine under the partitions with a repeater every BROADCAST_SPACING um.
# Each partition pin hangs on the segment that passes it. The repeaters are kept from the repair,
# which sized these nets for slack alone and drove 0.2 pF from single inverters.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::broadcast_master [[ord::get_db] findMaster $::env(BROADCAST_BUFFER)]
set spacing [expr {round($::env(BROADCAST_SPACING) * $dbu)}]
set offset [expr {round($::env(BROADCAST_OFFSET) * $dbu)}]

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc add_repeater {name input x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $::broadcast_master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $net
  $inst setLocation [expr {$x - [$::broadcast_master getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 1
  return $net
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# the nets, found by the partitions' pins and traced back through the buffers and inverter
# pairs that synthesis and placement put in, to the logic that drives them
set nets [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "potoo_corr"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set name [[$iterm getMTerm] getName]
    set matched 0
    foreach pattern $::env(BROADCAST_PINS) {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    if {!$matched || $net eq "NULL"} {
      continue
    }
    set driver [net_driver $net]
    set inverted 0
    while {$driver ne "" && [regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} {
      if {[string match "sg13g2_inv_*" [[[$driver getInst] getMaster] getName]]} {
        set inverted [expr {!$inverted}]
      }
      set net [[[$driver getInst] findITerm A] getNet]
      set driver [net_driver $net]
    }
    if {$inverted} {
      error "broadcast: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is inverted from [$net getName]"
    }
    dict lappend nets [$net getName] $iterm
  }
}
if {[dict size $nets] == 0} {
  error "broadcast: no net reaches the partitions' pins $::env(BROADCAST_PINS)"
}

set count 0
foreach name [dict keys $nets] {
  set net [$block findNet $name]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    error "broadcast: $name has no driver"
  }
  lassign [iterm_centre $driver] source_x source_y
  regsub -all {[^A-Za-z0-9_]} $name _ base

  foreach side {west east} {
    set pins {}
    foreach iterm [dict get $nets $name] {
      lassign [iterm_centre $iterm] x y
      if {($side eq "west") == ($x < $source_x)} {
        lappend pins [list [expr {abs($x - $source_x)}] $iterm $x $y]
      }
    }
    if {[llength $pins] == 0} {
      continue
    }
    set pins [lsort -integer -index 0 $pins]
    set direction [expr {$side eq "west" ? -1 : 1}]

    # the side's first buffer beside the driver, then a repeater each spacing towards the farthest pin
    set segment [add_repeater "bcast_${base}_${side}_0" $net $source_x $source_y]
    set position $source_x
    set index 1
    incr count
    foreach pin $pins {
      lassign $pin distance iterm x y
      while {abs($x - $position) > $spacing} {
        set position [expr {$position + $direction * $spacing}]
        set segment [add_repeater "bcast_${base}_${side}_$index" $segment $position [expr {$y - $offset}]]
        incr index
        incr count
      }
      $iterm disconnect
      $iterm connect $segment
    }
    puts [format "broadcast: %s %s, %d repeaters to %.0f um" $name $side $index \
      [expr {double([lindex [lindex $pins end] 0]) / $dbu}]]
  }
}

# buffers and inverters that drove the partition pins and now drive nothing
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {[$inst isDoNotTouch] || ![regexp {^sg13g2_(buf|inv)_} $cell]} {
      continue
    }
    set output [[$inst findITerm [expr {[string match "sg13g2_inv_*" $cell] ? "Y" : "X"}]] getNet]
    if {$output ne "NULL" && [llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      set again 1
    }
  }
}
global_connect
puts "broadcast: [dict size $nets] nets, $count buffers of $::env(BROADCAST_BUFFER), $removed buffers removed"

