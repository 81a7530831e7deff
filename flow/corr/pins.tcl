source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corr/stack.tcl

lassign [die_box] die_lx die_ly die_ux die_uy
lassign [core_box] core_lx core_ly core_ux core_uy

# telemetry west and east at the same heights, in a band centred under the stack
set stack_bottom [lindex [lindex [corr_stack] end] 2]
set tlm_in [port_bits "tlm_in*"]
set tlm_out [port_bits "tlm_out*"]
set pitch $::env(TLM_PIN_PITCH)
set band [expr {$pitch * ([llength $tlm_in] - 1)}]
set band_y [snap_down [expr {($core_ly + $stack_bottom - $band) / 2.0}] 0.48]
if {$band_y + $band > $stack_bottom - 10.0} {
  error "pins: the telemetry band does not fit under the macro stack"
}

foreach west $tlm_in east $tlm_out {
  place_pin -pin_name $west -layer Metal3 -location [list $die_lx $band_y] -force_to_die_boundary
  place_pin -pin_name $east -layer Metal3 -location [list $die_ux $band_y] -force_to_die_boundary
  set band_y [expr {$band_y + $pitch}]
}

# all other ports on the middle third of the south edge
set south {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {![string match "tlm_*" [$bterm getName]] && [$bterm getSigType] ne "POWER" && [$bterm getSigType] ne "GROUND"} {
    lappend south [$bterm getName]
  }
}
set third [expr {($die_ux - $die_lx) / 3.0}]
set_io_pin_constraint -pin_names $south \
  -region [format "bottom:%.2f-%.2f" [expr {$die_lx + $third}] [expr {$die_ux - $third}]]
place_pins -hor_layers Metal3 -ver_layers Metal2

# release 1.1's positions, which either grade keeps
if {[info exists ::env(PIN_POSITIONS)]} {
  source $::env(PIN_POSITIONS)
}

# fixed, so that the flow's own pin placement after the first global placement leaves them
foreach bterm [[ord::get_db_block] getBTerms] {
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
  }
}
