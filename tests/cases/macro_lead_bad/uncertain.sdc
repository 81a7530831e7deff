# func with two nanoseconds of hold uncertainty, which no macro input meets
source [file join [file dirname [info script]] .. .. .. constraints potoo_corr_func.sdc]
set_clock_uncertainty -hold 2.0 [get_clocks clk]
