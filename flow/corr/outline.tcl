# outline fixed in config.mk

if {[info exists ::env(DIE_AREA)] && $::env(DIE_AREA) ne ""} {
  puts "outline: fixed by the configuration, die $::env(DIE_AREA)"
  return
}

source $::env(FLOW_DIR)/common.tcl

set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
  } else {
    # flops count at the size of their scan twin, which replaces them before placement
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
      set master [[ord::get_db] findMaster $twin]
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}

# core at the planned utilization and aspect, on the site and row grid
set site_width 0.48
set row_height 3.78
set core_area [expr {($cell_area + $macro_area) / $::env(OUTLINE_UTILIZATION)}]
set core_width [snap_up [expr {sqrt($core_area * $::env(OUTLINE_ASPECT))}] $site_width]
set core_height [snap_up [expr {$core_area / $core_width}] $row_height]
set margin_x [snap_up $::env(OUTLINE_MARGIN) $site_width]
set margin_y [snap_up $::env(OUTLINE_MARGIN) $row_height]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

set ::env(DIE_AREA) [format "0 0 %.2f %.2f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

puts [format "outline: cells %.0f um2 (flops as scan flops), macros %.0f um2, core %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height]
puts "outline: die $::env(DIE_AREA), core $::env(CORE_AREA)"
