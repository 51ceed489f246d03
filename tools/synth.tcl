# INPUTS
lassign $argv top netlist sdc
set sources [lrange $argv 3 end]
set report_dir [file dirname $netlist]

# LIBRARIES
set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set thresholds LVT
if {[info exists ::env(SYNTH_VT)]} {
  set thresholds $::env(SYNTH_VT)
}
foreach vt $thresholds {
  read_liberty [glob $platform/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]
}
if {[info exists ::env(SYNTH_MACRO_LIBS)]} {
  read_liberty $::env(SYNTH_MACRO_LIBS)
}

# CELLS
# DFFHQx4 has no scan twin, so plain flops must map to DFFHQN for the later swap to SDFH.
set_dont_use {DFFHQx4_* DFFLQ* SDF* *x1p*_ASAP7_* *xp*_ASAP7_*}
# Registers, clock gates and ties stay on the first threshold, so the clock tree and scan swap see one flavour.
foreach vt [lrange $thresholds 1 end] {
  set tag [string map {VT ""} $vt]
  set_dont_use [list DFF*_ASAP7_75t_$tag DHL*_ASAP7_75t_$tag DLL*_ASAP7_75t_$tag ICG*_ASAP7_75t_$tag TIE*_ASAP7_75t_$tag]
}
set first_tag [string map {VT ""} [lindex $thresholds 0]]
set_tie_cells -high [list TIEHIx1_ASAP7_75t_$first_tag H] -low [list TIELOx1_ASAP7_75t_$first_tag L]

# DESIGN
set_thread_count $::env(SYNTH_THREADS)
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set boxes {}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  foreach box $::env(SYNTH_BLACKBOXES) {
    lappend boxes -blackbox $box
  }
}
read_rtl -top $top {*}$boxes {*}$sources
read_sdc -read_dir /opt/signoff $sdc
# Port budgets count from the registers' mean clock arrival, so the tree's own delay is left out of port paths.
set_clock_latency 0 [all_clocks]
# Case analysis cuts only the pin that it names, so a select held by it still passes the paths of its data
# input. The reset pins named by SYNTH_ASYNC_INPUTS reach registers beyond their synchronizers only through the
# scan bypass that test_mode holds off, and timed there at the core period they set the aim of the whole clock
# (FLOW-042). Synthesis takes them as asynchronous; layout and sign-off time them as the constraints say.
if {[info exists ::env(SYNTH_ASYNC_INPUTS)]} {
  set_false_path -from [get_ports $::env(SYNTH_ASYNC_INPUTS)]
}
# Synthesis aims a further late derate over the constraints' one, as room for what placement and routing lose.
if {[info exists ::env(SYNTH_LATE_DERATE)]} {
  set_timing_derate -late $::env(SYNTH_LATE_DERATE) -cell_delay
  set_timing_derate -late $::env(SYNTH_LATE_DERATE) -net_delay
}

# THRESHOLDS
# A higher price on the leaky twin holds the SLVT share under its limit of 35% of cells.
if {[info exists ::env(SYNTH_LEAK_PRICE)]} {
  set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]
}

# SYNTHESIS
# The words file is the design as read, with each flip-flop under its netlist name, as the reference of a proof
# that pairs registers by name.
synthesize -stages $report_dir/stages -words $report_dir/1_synth_words.v
report_results > $report_dir/synth_results.rpt
report_cell_usage -flat > $report_dir/synth_cells.rpt
report_checks -path_count 20 > $report_dir/synth_timing.rpt
write_netlist -flat $netlist
