# each mode's file sets timing_mode, and shift sets core_period to 40 ns, before sourcing this one
if {![info exists core_period]} {
  set core_period 7.692
}

# core clock
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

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

# south edge, registered at the boundary
set south_inputs [get_ports {rst_n smp_* seed_load seed_state* ctl_* bist_start}]
set south_outputs [get_ports {seed_next* res_* bist_done bist_fail*}]
set_input_delay {*}$core -max 5.0 $south_inputs
set_input_delay {*}$core -min 0.0 $south_inputs
set_output_delay {*}$core -max 5.0 $south_outputs
set_output_delay {*}$core -min 0.0 $south_outputs

# telemetry, half a cycle on each side of the partition's station
set telemetry_budget [expr {0.5 * $core_period}]
set_input_delay {*}$core -max $telemetry_budget [get_ports tlm_in*]
set_input_delay {*}$core -min 0.0 [get_ports tlm_in*]
set_output_delay {*}$core -max $telemetry_budget [get_ports tlm_out*]
set_output_delay {*}$core -min 0.0 [get_ports tlm_out*]

# scan, the top's share of the period plus its wiring to the partition
set scan_budget [expr {0.4 * $core_period + 2.0}]
set scan_inputs [get_ports {scan_en scan_mode scan_in*}]
set_input_delay {*}$core -max $scan_budget $scan_inputs
set_input_delay {*}$core -min 0.0 $scan_inputs
set_output_delay {*}$core -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]

# scan controls in the flow
# scan_en changes only in shift, whose clock is 40 ns and leaves it 22 ns after the input delay, and
# scan_mode only between modes with the clocks stopped. The flow has the core clock alone, so it gives
# both the whole core period, no input delay, in place of the port's share of it in func, and their
# trees are no longer sized for that share. Each mode's file times them as that mode needs.
if {![info exists timing_mode]} {
  set_input_delay {*}$core -max 0.0 [get_ports {scan_en scan_mode}]
}
