source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/macro_clock.tcl

# SRAM clock pins leave the net before the tree is built, and cts_repair.tcl hangs each port on an
# early branch. The tree builder would otherwise balance them with the registers.
set ::macro_clock_ports {}
foreach port [macro_clock_ports] {
  lassign $port inst name iterms
  set root ""
  foreach iterm $iterms {
    if {[$iterm getNet] ne "NULL"} {
      set root [[$iterm getNet] getName]
      $iterm disconnect
    }
  }
  if {$root eq ""} {
    error "cts: the clock pins of [$inst getName] port $name are on no net"
  }
  lappend ::macro_clock_ports [list $inst $name $iterms $root]
  puts "cts: [$inst getName] port $name, [llength $iterms] clock pins held off the tree"
}

