set shift_period 10000

# core clock
create_clock -name clk -period $shift_period [get_ports clk]
set_clock_uncertainty -setup 300 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so they carry 10% in place of 5%.
set srams [get_lib_cells -quiet */fakeram_*]
if {[llength $srams]} {
  set_timing_derate -early -cell_delay 0.90 $srams
  set_timing_derate -late -cell_delay 1.10 $srams
}

# The scan enable is held high for the whole shift.
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# scan chains
set_input_delay {*}$outside -max [expr {0.40 * $shift_period}] [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max [expr {0.40 * $shift_period}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# functional ports, with the shares of the core clock
set inputs [get_ports {rst_n req_* cmd_*}]
set_input_delay {*}$outside -max [expr {0.60 * $shift_period}] $inputs
set_input_delay {*}$outside -min 0 $inputs
set outputs [get_ports {sts_* rsp_*}]
set_output_delay {*}$outside -max [expr {0.55 * $shift_period}] $outputs
set_output_delay {*}$outside -min 0 $outputs
