source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# port budgets against the built tree, as the top will see them
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# one corner a session, because with several loaded every view takes the slow clock-to-output
set corner $::env(CORNERS)
set stem $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner

# corner parasitics
# the kit's extraction rules are nominal. the slow corner takes their capacitance at 1.12 and the
# fast at 0.88, as sign-off does, and the timer sees the wires only once the SPEF is read back.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $stem.nominal.spef
set scale [dict get {slow 1.12 typ 1 fast 0.88} $corner]
set handle [open $stem.nominal.spef]
set text [read $handle]
close $handle
if {[regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" text] != 1} {
  error "views: no *C_UNIT 1 PF line in the extracted SPEF"
}
set handle [open $stem.spef w]
puts -nonewline $handle $text
close $handle
file delete $stem.nominal.spef
read_spef $stem.spef
report_parasitic_annotation

set_clock_latency -source 0 [all_clocks]
write_timing_model -corner $corner -library_name $::env(DESIGN_NAME)_$corner $stem.lib

if {$corner eq "slow"} {
  set lef $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
  write_abstract_lef -bloat_occupied_layers $lef

  # The partition's TopMetal2 holds only fill, in lanes between the top's straps. An obstruction
  # there would stop the top's grid from reaching the TopMetal1 pins, so TopMetal2 stays open.
  if {[info exists ::env(FILL_TM2_BANDS)]} {
    set handle [open $lef]
    set text [read $handle]
    close $handle
    if {[regsub {\n\s*LAYER TopMetal2 ;(\n\s*RECT[^;]*;)+} $text "" text] != 1} {
      error "views: no TopMetal2 obstruction in $lef"
    }
    set handle [open $lef w]
    puts -nonewline $handle $text
    close $handle
  }
}
