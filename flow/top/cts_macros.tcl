source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/macro_clock.tcl

# clock gates copied by group of registers
# The top's gates serve registers that the placer spreads along the spine, up to 1.2 mm apart. A gate
# whose loads fall into groups whose centres lie more than CLOCK_GATE_CLONE_DISTANCE apart gets a
# copy for each further group, on the same enable and test enable, so that each copy can stand among
# its own registers and root a subtree of its own.
set block [ord::get_db_block]
set link [um $::env(CLOCK_GATE_GROUP_LINK)]
set apart [um $::env(CLOCK_GATE_CLONE_DISTANCE)]

proc load_groups {loads link apart} {
  set groups {}
  foreach load $loads {
    lassign $load iterm x y
    set joined {}
    set rest {}
    foreach group $groups {
      set near 0
      foreach other $group {
        if {abs([lindex $other 1] - $x) + abs([lindex $other 2] - $y) <= $link} {
          set near 1
          break
        }
      }
      if {$near} {
        lappend joined {*}$group
      } else {
        lappend rest $group
      }
    }
    set groups [concat $rest [list [concat $joined [list $load]]]]
  }

  # groups whose centres stand closer than the distance share a gate
  set merged 1
  while {$merged} {
    set merged 0
    set centres [lmap group $groups {group_centre $group}]
    for {set i 0} {$i < [llength $groups] && !$merged} {incr i} {
      for {set j [expr {$i + 1}]} {$j < [llength $groups]} {incr j} {
        lassign [lindex $centres $i] xi yi
        lassign [lindex $centres $j] xj yj
        if {abs($xi - $xj) + abs($yi - $yj) <= $apart} {
          set union [concat [lindex $groups $i] [lindex $groups $j]]
          set groups [lreplace [lreplace $groups $j $j] $i $i $union]
          set merged 1
          break
        }
      }
    }
  }
  return [lsort -decreasing -command compare_group_size $groups]
}

proc group_centre {group} {
  set sum_x 0
  set sum_y 0
  foreach load $group {
    incr sum_x [lindex $load 1]
    incr sum_y [lindex $load 2]
  }
  return [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
}

proc compare_group_size {a b} {
  return [expr {[llength $a] - [llength $b]}]
}

set clones 0
foreach gate [clock_gates] {
  set output [gate_output $gate]
  set loads {}
  foreach iterm [[$output getNet] getITerms] {
    if {$iterm ne $output} {
      lassign [box_center [[$iterm getInst] getBBox]] x y
      lappend loads [list $iterm $x $y]
    }
  }
  set groups [load_groups $loads $link $apart]
  if {[llength $groups] < 2} {
    continue
  }
  set master [$gate getMaster]
  set index 0
  foreach group [lrange $groups 1 end] {
    set name "[$gate getName]_clone[incr index]"
    set clone [odb::dbInst_create $block $master $name]
    foreach iterm [$gate getITerms] {
      if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
    set net [odb::dbNet_create $block "${name}_clk"]
    $net setSigType CLOCK
    [$clone findITerm [[$output getMTerm] getName]] connect $net
    foreach load $group {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $net
    }
    lassign [group_centre $group] x y
    $clone setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $clone setPlacementStatus PLACED
    incr clones
    puts [format "cts: %s, %d of %d registers, group at (%.0f, %.0f) um" $name [llength $group] \
      [llength $loads] [to_um $x] [to_um $y]]
  }
}
puts "cts: $clones clock gates copied"
if {$clones > 0} {
  global_connect
  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement
}

# SRAM clock ports held off the tree, and every gate moved among its registers, as in the partition
source $::env(FLOW_DIR)/cts_macros.tcl
