# SYNTHESIS
SYNTH_VT ?= LVT SLVT
SYNTH_THREADS ?= 8
SYNTH_LEAK_PRICE ?= 0.5
SYNTH_LATE_DERATE ?= 1.10
SYNTHESIZE = FLOW_HOME=$(FLOW_HOME) SYNTH_VT="$(SYNTH_VT)" SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
	SYNTH_LATE_DERATE=$(SYNTH_LATE_DERATE) gatesyn tools/synth.tcl

# LAYOUT
LAYOUT_THREADS ?= 8
LAYOUT = FLOW_HOME=$(FLOW_HOME) laypnr -threads $(LAYOUT_THREADS) -no_splash -exit
# Repair settings of the router's own, for the routed top's ECO
ECO_SETTINGS_rtu_top = tools/eco_settings.tcl

# EQUIVALENCE
EQUIV_THREADS ?= 4
EQUIV_WALL ?= 1800
EQUIV_CLOCKS ?= clk
EQUIV_BLACKBOXES ?=
EQUIV_LIBS = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*) \
	$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*))
comma = ,
empty =
space = $(empty) $(empty)
equiv_lib_list = [$(subst $(space),$(comma)$(space),$(patsubst %,'%',$(EQUIV_LIBS)))]
equiv_clock_list = [$(subst $(space),$(comma)$(space),$(patsubst %,'%',$(EQUIV_CLOCKS)))]
# With a second clock the checker refuses free registers beside the crossings unless they are taken best effort,
# and its guard against new pulses is left off. The synchronizers carry every crossing.
equiv_clock_keys = "clock: $(equiv_clock_list)" $(if $(word 2,$(EQUIV_CLOCKS)),"control_rule: off" "crossings: best_effort")
# Registers that only agree from reset on, such as counters built byte by byte, need the resets named, active low.
EQUIV_RESETS ?=
EQUIV_RESET_CYCLES ?= 8
equiv_reset_map = {$(subst ~, ,$(subst $(space),$(comma)$(space),$(patsubst %,%:~0,$(EQUIV_RESETS))))}
equiv_reset_keys = $(if $(EQUIV_RESETS),"reset: $(equiv_reset_map)" "reset_cycles: $(EQUIV_RESET_CYCLES)")

# An x of the reference, from an indexed read past the end of an array, is either any value that serves
# (dont_care) or a free value that the netlist has to match whatever it is (free).
EQUIV_GOLDEN_X ?= free

# Proves a layout stage's netlist equal to the RTL with scan held off. Words: top, build folder, stage, constraints,
# sources. eqcheck refuses a path through a symbolic link and inputs in its working folder, so it runs in the real
# folder with its inputs one folder below.
define equivalence
	rm -rf $(2)/equiv
	mkdir -p $(2)/equiv/in $(2)/logs
	gatesyn ref --top $(1) $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --blackbox ,$(EQUIV_BLACKBOXES)) \
	--remove-port scan_out -o $(2)/equiv/in/ref.v $(5) \
	> $(2)/logs/equiv_reference.log 2>&1 || { tail -n 20 $(2)/logs/equiv_reference.log; exit 1; }
	DESIGN=$(1) BUILD=$(2) SDC=$(4) EQUIV_STAGE=$(3) EQUIV_NETLIST=$(2)/equiv/in/net.v $(LAYOUT) tools/equiv_netlist.tcl \
	> $(2)/logs/equiv_netlist.log 2>&1 || { tail -n 20 $(2)/logs/equiv_netlist.log; exit 1; }
	cp -r $(2)/stages $(2)/equiv/in/stages
	printf '%s\n' "input_paths:" "  - ['in/ref.v', 'in/ref.v.boxes']" "  - ['in/net.v', 'in/ref.v.boxes']" \
	"verilog_design1_top: '$(1)'" "verilog_design2_top: '$(1)'" "liberty_files: $(equiv_lib_list)" \
	"mode: replace" "golden_x: $(EQUIV_GOLDEN_X)" "coarse_cells: true" "hints: ['in/stages']" $(equiv_clock_keys) \
	$(equiv_reset_keys) "constants: {scan_en: 0}" \
	"threads: $(EQUIV_THREADS)" "budget_wall_s: $(EQUIV_WALL)" "log_file: 'equiv.log'" \
	> $(2)/equiv/job.yaml
	cd $$(realpath $(2)/equiv) && eqcheck --config job.yaml > equiv.out 2>&1 || { tail -n 3 equiv.out; exit 1; }
	grep -o "Verdict: .*" $(2)/equiv/equiv.out | cut -c1-400
endef
