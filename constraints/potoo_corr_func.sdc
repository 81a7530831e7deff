set timing_mode func
# hold the scan controls at their functional values, so the chains are off
# and the clock gates follow their own enables.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] potoo_corr.sdc]
