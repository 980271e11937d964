# CLK_PERIOD (ps) from the environment or the mode gives the 850 MHz revision its period
set clk_period [expr {[info exists ::env(CLK_PERIOD)] ? $::env(CLK_PERIOD) : 1219.5}]
set ring_period 10000

# core clock
create_clock -name clk -period $clk_period [get_ports clk]
# 3% of the period, rounded up to 0.1 ps
set_clock_uncertainty -setup [expr {ceil(0.3 * $clk_period) / 10.0}] [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ring clock
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup [expr {0.03 * $ring_period}] [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros in the banks have a typical view only, so they carry 10% in place of 5%.
set srams [get_lib_cells -quiet */fakeram_*]
if {[llength $srams]} {
  set_timing_derate -early -cell_delay 0.90 $srams
  set_timing_derate -late -cell_delay 1.10 $srams
}

# Scan shifts only in the shift mode, so the scan enable is held low here.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# west requests
set requests [get_ports {req_valid* req_data*}]
set_input_delay {*}$outside -max [expr {0.40 * $clk_period}] $requests
set_input_delay {*}$outside -min 0 $requests
set_output_delay {*}$outside -max [expr {0.40 * $clk_period}] [get_ports req_ready*]
set_output_delay {*}$outside -min 0 [get_ports req_ready*]

# east features
set_output_delay {*}$outside -max [expr {0.50 * $clk_period}] [get_ports feat_*]
set_output_delay {*}$outside -min 0 [get_ports feat_*]

# register ring
set ring_inputs [get_ports {ring_in_* ring_id*}]
set_input_delay {*}$ring_outside -max [expr {0.45 * $ring_period}] $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max [expr {0.45 * $ring_period}] [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out_*]

# scan chains, idle here: chains 0 to 7 in the core domain, chain 8 in the ring domain
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$outside -max [expr {0.40 * $clk_period}] $core_scan_in
set_input_delay {*}$outside -min 0 $core_scan_in
set_output_delay {*}$outside -max [expr {0.40 * $clk_period}] $core_scan_out
set_output_delay {*}$outside -min 0 $core_scan_out
set_input_delay {*}$ring_outside -max [expr {0.40 * $ring_period}] [get_ports {scan_in[8]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_outside -max [expr {0.40 * $ring_period}] [get_ports {scan_out[8]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[8]}]

# asynchronous resets
# rst_n and ring_rst_n change at any time and enter only the first stage of their
# three-flop synchronizers, so they are bounded to one core period and have no hold check.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}] $clk_period
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
# A zero input delay in each reset's own domain gives the bound above a start point;
# without it the first synchronizer stages read as unconstrained endpoints.
set_input_delay {*}$outside 0 [get_ports rst_n]
set_input_delay {*}$ring_outside 0 [get_ports ring_rst_n]

# ring to core
# The command request enters a two-flop synchronizer in the core. Its first stage samples
# asynchronously, so the path is bounded to one core period and has no hold check.
set request_sync [get_pins u_sequencer/u_request_sync/first_stage*/D]
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to $request_sync $clk_period
set_false_path -hold -from [get_clocks ring_clk] -to $request_sync

# The held operand set is loaded with the request and stays stable until the acknowledge
# returns. The core samples it two synchronizer edges after the request at the earliest,
# so one core period bounds it and no hold check applies.
set held_set [get_cells u_ring_station/held_*]
set_max_delay -ignore_clock_latency -from $held_set -to [get_clocks clk] $clk_period
set_false_path -hold -from $held_set -to [get_clocks clk]

# core to ring
# Busy, acknowledge and the core reset state each enter a two-flop synchronizer in the
# ring station, bounded to one core period without a hold check.
set status_sync [get_pins {u_ring_station/u_busy_sync/first_stage*/D u_ring_station/u_ack_sync/first_stage*/D u_ring_station/u_core_reset_sync/first_stage*/D}]
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to $status_sync $clk_period
set_false_path -hold -from [get_clocks clk] -to $status_sync

# The returned entry words are written with the acknowledge and do not change until the
# next command. The ring copies them one edge after its synchronizer shows the
# acknowledge, so one core period bounds them and no hold check applies.
set returned [get_cells u_sequencer/words*]
set_max_delay -ignore_clock_latency -from $returned -to [get_clocks ring_clk] $clk_period
set_false_path -hold -from $returned -to [get_clocks ring_clk]
