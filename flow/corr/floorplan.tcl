source $::env(FLOW_DIR)/corr/pins.tcl
source $::env(FLOW_DIR)/scan_swap.tcl

# the clock gates are instantiated in the RTL and must stay
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
