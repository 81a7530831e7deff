# SRAM clock pins leave the net before the tree is built, and cts_repair.tcl hangs them on an
# early branch. The tree builder would otherwise balance them with the registers.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match "RM_IHPSG13_*" [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[string match {?_CLK} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend ::macro_clock_pins [list $iterm [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}
puts "cts: [llength $::macro_clock_pins] SRAM clock pins held off the tree"
