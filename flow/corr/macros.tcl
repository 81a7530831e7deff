source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corr/stack.tcl

foreach place [corr_stack] {
  lassign $place inst x y orient
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "macros: %s %s at (%.2f, %.2f)" [$inst getName] $orient $x $y]
}
