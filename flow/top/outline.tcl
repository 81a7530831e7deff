# outline fixed in config.mk
if {[info exists ::env(DIE_AREA)] && $::env(DIE_AREA) ne ""} {
  puts "outline: fixed by the configuration, die $::env(DIE_AREA)"
  return
}

source $::env(FLOW_DIR)/common.tcl

set partition [[ord::get_db] findMaster potoo_corr]
if {$partition eq "NULL"} {
  error "outline: the partition's abstract is not loaded"
}
lassign [master_size $partition] width height

# four partitions, three channels and the edge bands over the spine
set site_width 0.48
set row_height 3.78
set core_width [snap_up [expr {4 * $width + 3 * $::env(PARTITION_CHANNEL) + 2 * $::env(EDGE_BAND)}] $site_width]
set core_height [snap_up [expr {$height + $::env(SPINE_HEIGHT)}] $row_height]
set margin_x [snap_up $::env(OUTLINE_MARGIN) $site_width]
set margin_y [snap_up $::env(OUTLINE_MARGIN) $row_height]

set ::env(DIE_AREA) [format "0 0 %.2f %.2f" [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts [format "outline: partition %.2f x %.2f um, core %.2f x %.2f um" $width $height $core_width $core_height]
puts "outline: die $::env(DIE_AREA), core $::env(CORE_AREA)"
