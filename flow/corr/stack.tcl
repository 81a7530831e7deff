# places of the macro stack, from north to south: bank 0, channel, bank 1, a row's gap, segment store

proc corr_stack {} {
  lassign [core_box] core_lx core_ly core_ux core_uy
  set centre_x [expr {($core_lx + $core_ux) / 2.0}]

  set banks [macros_of "*_1P_512x64_*"]
  set store [macros_of "*_2P_512x32_*"]
  if {[llength $banks] != 2 || [llength $store] != 1} {
    error "stack: expected two 512x64 banks and one two-port store, found [llength $banks] and [llength $store]"
  }
  set bank0 ""
  set bank1 ""
  foreach inst $banks {
    if {[string match "*bank0*" [$inst getName]]} { set bank0 $inst }
    if {[string match "*bank1*" [$inst getName]]} { set bank1 $inst }
  }
  if {$bank0 eq "" || $bank1 eq ""} {
    error "stack: the banks are not named bank0 and bank1"
  }

  lassign [master_size [$bank0 getMaster]] bank_width bank_height
  lassign [master_size [$store getMaster]] store_width store_height
  set channel [snap_up $::env(BANK_CHANNEL) 3.78]

  # every pin lies on the bottom edge, so R0 faces south and MX north
  set bank_x [snap_down [expr {$centre_x - $bank_width / 2.0}] 0.48]
  set store_x [snap_down [expr {$centre_x - $store_width / 2.0}] 0.48]
  set bank0_y [expr {$core_uy - $bank_height}]
  set bank1_y [expr {$bank0_y - $channel - $bank_height}]
  set store_y [expr {$bank1_y - [snap_up $::env(STORE_GAP) 3.78] - $store_height}]

  return [list \
    [list $bank0 $bank_x $bank0_y R0] \
    [list $bank1 $bank_x $bank1_y MX] \
    [list $store $store_x $store_y R0]]
}
