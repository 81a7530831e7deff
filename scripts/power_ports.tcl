# ports as the sign-off's power check sets them: each input driven by a buffer with no input slew,
# each output loaded alike
foreach port [get_ports *] {
  set direction [get_property $port direction]
  if {$direction eq "input"} {
    set_driving_cell -lib_cell $::env(POWER_PORT_DRIVER) -pin X -input_transition_rise 0 -input_transition_fall 0 $port
  } elseif {$direction eq "output"} {
    set_load -pin_load $::env(POWER_PORT_LOAD) $port
  }
}
