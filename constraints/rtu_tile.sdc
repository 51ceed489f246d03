# MODE
# Sign-off names the mode. The flow times neither mode alone and leaves scan_en free, so that shift paths get hold repair.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# CLOCK
set period 709
if {$mode eq "shift"} {
  set period 10000
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST
# The scan enable also drives the clock gates' test enable, so each mode holds it at its own value.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

# BOUNDARY
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# BUDGETS
if {$mode eq "shift"} {
  set step_budget 2500
  set reset_budget 2500
  set result_budget 2500
  set scan_budget 2500
} else {
  set step_budget 300
  set reset_budget 400
  set result_budget 400
  set scan_budget 300
}
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# STEPS AND RAY CONSTANTS FROM THE FEEDER
set step_ports [get_ports {step_* ray_*}]
set_input_delay {*}$outside -max $step_budget $step_ports
set_input_delay {*}$outside -min 0 $step_ports

# RESET FROM THE TOP SYNCHRONIZER
set_input_delay {*}$outside -max $reset_budget [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# RESULTS TO THE ARBITER HOP
set result_ports [get_ports res_*]
set_output_delay {*}$outside -max $result_budget $result_ports
set_output_delay {*}$outside -min 0 $result_ports

# SCAN CHAINS
if {$mode eq "flow"} {
  set scan_inputs [get_ports {scan_en scan_in*}]
} else {
  set scan_inputs [get_ports scan_in*]
}
set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
