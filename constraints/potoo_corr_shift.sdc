set timing_mode shift
set core_period 40.0

# hold scan_mode at 1 while the chains shift. scan_en stays a port with its
# shift budget, so its tree to every scan enable pin and every clock gate's
# test enable is timed, and with it the capture cycle at the shift clock,
# where each gate follows its own enable.
set_case_analysis 1 [get_ports scan_mode]

source [file join [file dirname [info script]] potoo_corr.sdc]
