set timing_mode shift
set core_period 40.0

# hold scan_mode at 1 while the chains shift, so the clock gates are open and
# hk_rst_n bypasses its synchronizer. scan_en stays a port with its shift
# budget, so its tree to every scan enable pin is timed, and with it the
# capture cycle at the shift clock.
set_case_analysis 1 [get_ports scan_mode]

source [file join [file dirname [info script]] potoo_rng.sdc]

