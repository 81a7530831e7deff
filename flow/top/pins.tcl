source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/top/places.tcl

lassign [die_box] die_lx die_ly die_ux die_uy

# telemetry in line with the partitions' own telemetry pins
set partition_y [lindex [lindex [top_places] 0] 2]
set master [[ord::get_db] findMaster potoo_corr]
proc pin_y {master name} {
  set box [[lindex [[$master findMTerm $name] getMPins] 0] getBBox]
  return [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]
}
foreach west [port_bits "tlm_in*"] east [port_bits "tlm_out*"] {
  place_pin -pin_name $west -layer Metal3 -force_to_die_boundary \
    -location [list $die_lx [expr {$partition_y + [pin_y $master $west]}]]
  place_pin -pin_name $east -layer Metal3 -force_to_die_boundary \
    -location [list $die_ux [expr {$partition_y + [pin_y $master $east]}]]
}

# every other port on the south edge, on both sides of the SRAMs
set srams [lrange [top_places] 4 end]
set sram_lx [lindex [lindex $srams 0] 1]
set last [lindex $srams end]
set sram_ux [expr {[lindex $last 1] + [lindex [master_size [[lindex $last 0] getMaster]] 0]}]
place_pins -hor_layers Metal3 -ver_layers Metal2 \
  -exclude top:* -exclude left:* -exclude right:* \
  -exclude [format "bottom:%.2f-%.2f" $sram_lx $sram_ux]

# fixed, so that the flow's own pin placement after the first global placement leaves them
foreach bterm [[ord::get_db_block] getBTerms] {
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
  }
}
