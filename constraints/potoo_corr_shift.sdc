set core_period 40.0

# hold scan_mode and scan_en at 1 while the chains shift, so the clock gates
# are open and every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] potoo_corr.sdc]
