# MODE
# Sign-off names the mode. The flow leaves scan_en free, so that shift paths get hold repair, and holds the static
# test_mode off as in functional mode.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# CLOCKS
if {$mode eq "shift"} {
  set core_period 10000
  set fabric_period 10000
} else {
  set core_period 709
  set fabric_period 2500
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name hclk -period $fabric_period [get_ports hclk]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macros have only a typical view, so they get twice the cells' derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# TEST
# Functional timing holds scan and test mode off, and scan shift holds both on.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}
if {$mode ne "shift"} {
  set_case_analysis 0 [get_ports test_mode]
}
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# BOUNDARY
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# BUDGETS
if {$mode eq "shift"} {
  set west_budget 2500
  set north_budget 2500
  set east_budget 2500
  set bus_budget 2500
  set scan_budget 2500
} else {
  set west_budget 284
  set north_budget 355
  set east_budget 320
  set bus_budget 1250
  # The chain ends carry nothing in functional mode: scan_in reaches only scan inputs, which scan_en holds
  # off, and scan_out shows a functional flop that nothing outside samples. They keep a nominal tenth of the
  # period outside, and shift mode times them at the shift period.
  set scan_budget 71
}
# A crossing's wire settles within one period of the core clock, also at the shift period, where the resets
# are inputs timed against it.
set crossing_bound $core_period
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# DISPATCHER AND TRAVERSAL, WEST
set west_inputs [get_ports {ray_valid ray_data* pair_valid pair_data*}]
set west_outputs [get_ports {ray_ready pair_ready}]
set_input_delay {*}$core -max $west_budget $west_inputs
set_input_delay {*}$core -min 0 $west_inputs
set_output_delay {*}$core -max $west_budget $west_outputs
set_output_delay {*}$core -min 0 $west_outputs

# L1 FILL, NORTH
set north_inputs [get_ports {fill_valid fill_addr* fill_data*}]
set_input_delay {*}$core -max $north_budget $north_inputs
set_input_delay {*}$core -min 0 $north_inputs
set_output_delay {*}$core -max $north_budget [get_ports fill_ready]
set_output_delay {*}$core -min 0 [get_ports fill_ready]

# SHADER AND RESULTS, EAST
set east_inputs [get_ports {shader_req_ready shader_rsp_valid shader_rsp_data* result_ready}]
set east_outputs [get_ports {shader_req_valid shader_req_data* shader_rsp_ready result_valid result_data*}]
set_input_delay {*}$core -max $east_budget $east_inputs
set_input_delay {*}$core -min 0 $east_inputs
set_output_delay {*}$core -max $east_budget $east_outputs
set_output_delay {*}$core -min 0 $east_outputs

# AHB-LITE, SOUTH
set bus_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set bus_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric -max $bus_budget $bus_inputs
set_input_delay {*}$fabric -min 0 $bus_inputs
set_output_delay {*}$fabric -max $bus_budget $bus_outputs
set_output_delay {*}$fabric -min 0 $bus_outputs

# RESETS
# hresetn may fall at any time but rises after an hclk edge within the bus budget, as on an AHB-Lite bus. It resets
# the fabric half of the register block synchronously and reaches the core half through a two-flop synchronizer,
# so it is timed as a bus input in every mode.
set_input_delay {*}$fabric -max $bus_budget [get_ports hresetn]
set_input_delay {*}$fabric -min 0 [get_ports hresetn]
# In scan shift test_mode bypasses the core reset synchronizer, so rst_n is an ordinary input there.
if {$mode eq "shift"} {
  set_input_delay {*}$core -max $scan_budget [get_ports rst_n]
  set_input_delay {*}$core -min 0 [get_ports rst_n]
} else {
  # rst_n is asynchronous and only clears its synchronizers, so its wire is bounded to one core period.
  set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
  if {$mode eq "flow" && [info exists ::clock_tree_built]} {
    # Behind the tree the flow times removal as scan shift does, where rst_n is an ordinary input, so that hold
    # repair pads the synchronizers' reset pins for that mode. Synthesis keeps the false path, since timing rst_n
    # there changed its netlist and cost 79 ps at global route.
    set_input_delay {*}$core -min 0 [get_ports rst_n]
  } else {
    # The synchronizer's second stage takes up any removal violation of the asynchronous rst_n.
    set_false_path -hold -from [get_ports rst_n]
  }
}

# SCAN
# The last chain holds the fabric clock's flops, and every other chain the core clock's.
set fabric_chain [expr {[llength [get_ports scan_in*]] - 1}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < $fabric_chain} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set fabric_scan_in [get_ports "scan_in\[$fabric_chain\]"]
set fabric_scan_out [get_ports "scan_out\[$fabric_chain\]"]
if {$mode eq "flow"} {
  lappend core_scan_in [get_ports scan_en]
}
set_input_delay {*}$core -max $scan_budget $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max $scan_budget $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$fabric -max $scan_budget $fabric_scan_in
set_input_delay {*}$fabric -min 0 $fabric_scan_in
set_output_delay {*}$fabric -max $scan_budget $fabric_scan_out
set_output_delay {*}$fabric -min 0 $fabric_scan_out
if {$mode eq "flow"} {
  # In the flow scan_en stays free for hold repair of the shift paths. It only changes at the shift period,
  # so its setup paths are held to that period and not to the core clock.
  set_max_delay 10000 -from [get_ports scan_en]
}

# CLOCK CROSSINGS
# Every signal from clk to hclk passes a two-flop synchronizer or is held under a synchronized handshake, so the
# wire only has to settle within one core period.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to [get_clocks hclk]
# clk and hclk are asynchronous, so hold between them has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# Every signal from hclk to clk passes a two-flop synchronizer or is held under a synchronized handshake, so the
# wire only has to settle within one core period.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks hclk] -to [get_clocks clk]
# clk and hclk are asynchronous, so hold between them has no meaning.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
