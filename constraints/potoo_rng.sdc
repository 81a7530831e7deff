# each mode's file sets timing_mode, and shift sets core_period to 40 ns, before sourcing this one
set grade_period 7.692
if {![info exists core_period]} {
  set core_period $grade_period
}

# core clock
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# housekeeping clock
create_clock -name hk_clk -period 40.0 [get_ports hk_clk]
set_clock_uncertainty -setup 0.26 [get_clocks hk_clk]
set_clock_uncertainty -hold 0.05 [get_clocks hk_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set housekeeping [at_mean_arrival hk_clk]

# samples
set_input_delay {*}$core -max 3.5 [get_ports smp_*]
set_input_delay {*}$core -min 0.0 [get_ports smp_*]

# range and lock
set_output_delay {*}$core -max 3.9 [get_ports rng_*]
set_output_delay {*}$core -min 0.0 [get_ports rng_*]

# telemetry
set_input_delay {*}$core -max 4.8 [get_ports tlm_in*]
set_input_delay {*}$core -min 0.0 [get_ports tlm_in*]
set_output_delay {*}$core -max 4.3 [get_ports tlm_out*]
set_output_delay {*}$core -min 0.0 [get_ports tlm_out*]

# register port
set register_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_err reg_rdata*}]
set_input_delay {*}$housekeeping -max 18.0 $register_inputs
set_input_delay {*}$housekeeping -min 0.0 $register_inputs
set_output_delay {*}$housekeeping -max 18.0 $register_outputs
set_output_delay {*}$housekeeping -min 0.0 $register_outputs

# scan, chain 7 on hk_clk
set core_scan_inputs {scan_en scan_mode}
set core_scan_outputs {}
for {set chain 0} {$chain < 48} {incr chain} {
  if {$chain != 7} {
    lappend core_scan_inputs "scan_in\[$chain\]"
    lappend core_scan_outputs "scan_out\[$chain\]"
  }
}
set scan_budget [expr {0.4 * $core_period}]
set_input_delay {*}$core -max $scan_budget [get_ports $core_scan_inputs]
set_input_delay {*}$core -min 0.0 [get_ports $core_scan_inputs]
set_output_delay {*}$core -max $scan_budget [get_ports $core_scan_outputs]
set_output_delay {*}$core -min 0.0 [get_ports $core_scan_outputs]
set_input_delay {*}$housekeeping -max 16.0 [get_ports {scan_in[7]}]
set_input_delay {*}$housekeeping -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$housekeeping -max 16.0 [get_ports {scan_out[7]}]
set_output_delay {*}$housekeeping -min 0.0 [get_ports {scan_out[7]}]

# bound every path between the registers of clk and hk_clk to one core
# period and drop its hold check, because the clocks are asynchronous. each
# such path ends on a synchronizer or on data held stable by a synchronized
# handshake. the bound names the registers, so that in shift scan_en, set up
# against clk, is timed into chain 7 at the shift clock with its own budget.
set_max_delay $grade_period -ignore_clock_latency -from [all_registers -clock hk_clk] -to [get_clocks clk]
set_max_delay $grade_period -ignore_clock_latency -from [all_registers -clock clk] -to [get_clocks hk_clk]
set_false_path -hold -from [get_clocks hk_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hk_clk]

# bound the asynchronous reset inputs to one core period and drop their hold
# checks. each reaches only its own synchronizer, except in scan, where
# hk_rst_n drives the housekeeping registers directly.
set_max_delay $grade_period -ignore_clock_latency -from [get_ports {rst_n hk_rst_n}]
set_false_path -hold -from [get_ports {rst_n hk_rst_n}]

# scan controls in the flow
# scan_en changes only in shift, whose clock is 40 ns and leaves it 24 ns after the input delay, and
# scan_mode only between modes with the clocks stopped. The flow has the core clock alone, so it gives
# both the whole core period, no input delay, in place of the port's share of it in func, and their
# trees are no longer sized for that share. Each mode's file times them as that mode needs.
if {![info exists timing_mode]} {
  set_input_delay {*}$core -max 0.0 [get_ports {scan_en scan_mode}]
}
