# nominal parasitics of a filled layout, with its fill and without it, by the router or by OpenRCX

read_db $::env(FILL_ODB)
set block [ord::get_db_block]
set fills [$block getFills]
if {[llength $fills] == 0} {
  error "fill extract: $::env(FILL_ODB) holds no fill"
}
puts "fill extract: [llength $fills] fill shapes"

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FILL_RC_RULES)
write_spef $::env(FILL_SPEF_WITH)

foreach fill $fills {
  odb::dbFill_destroy $fill
}
extract_parasitics -ext_model_file $::env(FILL_RC_RULES)
write_spef $::env(FILL_SPEF_WITHOUT)
