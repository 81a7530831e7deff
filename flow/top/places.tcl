# places of the partitions along the north edge and of the SRAMs at the centre of the south edge

proc top_places {} {
  lassign [core_box] core_lx core_ly core_ux core_uy
  set places {}

  set partitions [macros_of "potoo_corr"]
  if {[llength $partitions] != 4} {
    error "places: expected four partitions, found [llength $partitions]"
  }
  lassign [master_size [[lindex $partitions 0] getMaster]] width height
  set x [expr {$core_lx + $::env(EDGE_BAND)}]
  foreach inst $partitions {
    lappend places [list $inst [snap_down $x 0.48] [expr {$core_uy - $height}] R0]
    set x [expr {$x + $width + $::env(PARTITION_CHANNEL)}]
  }

  # the sample buffers flank the code table, each mirrored so that its pins face north
  set buffers [macros_of "*_1P_512x32_*"]
  set table [macros_of "*_1P_256x48_*"]
  if {[llength $buffers] != 2 || [llength $table] != 1} {
    error "places: expected two sample buffers and one code table"
  }
  set row [list [lindex $buffers 0] [lindex $table 0] [lindex $buffers 1]]
  set total [expr {2 * $::env(SRAM_GAP)}]
  foreach inst $row {
    set total [expr {$total + [lindex [master_size [$inst getMaster]] 0]}]
  }
  set x [expr {($core_lx + $core_ux - $total) / 2.0}]
  foreach inst $row {
    lappend places [list $inst [snap_down $x 0.48] $core_ly MX]
    set x [expr {$x + [lindex [master_size [$inst getMaster]] 0] + $::env(SRAM_GAP)}]
  }
  return $places
}
