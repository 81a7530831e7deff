source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FLOW_DIR)/common.tcl

# global route, for congestion only
source $::env(FASTROUTE_TCL)
set report $::env(REPORTS_DIR)/placed_congestion.rpt
global_route -allow_congestion -verbose -congestion_report_file $report

# the channel between the two banks of a partition
set banks [macros_of "*_1P_512x64_*"]
if {[llength $banks] == 2} {
  source $::env(FLOW_DIR)/channel.tcl
}
