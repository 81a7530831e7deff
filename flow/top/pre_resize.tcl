source $::env(FLOW_DIR)/sram_capture.tcl
source $::env(FLOW_DIR)/broadcast.tcl
