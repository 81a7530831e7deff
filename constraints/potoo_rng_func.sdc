set timing_mode func
# hold the scan controls at their functional values, so the chains are off,
# the clock gates follow their own enables and hk_rst_n goes through its
# synchronizer.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] potoo_rng.sdc]
