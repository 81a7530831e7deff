foreach lef $::env(STAGE_LEFS) { read_lef $lef }
read_def $::env(STAGE_DEF)

# cells with no signal pin (tap, fill and decap cells) have no place in a simulation
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { $inst getMaster }]] {
  set signals 0
  foreach term [$master getMTerms] { incr signals [expr {[$term getSigType] ni {POWER GROUND}}] }
  if {!$signals} { lappend physical [$master getName] }
}
write_verilog -remove_cells $physical $::env(STAGE_NETLIST)
puts "stage netlist: $::env(STAGE_NETLIST), without [join $physical {, }]"
