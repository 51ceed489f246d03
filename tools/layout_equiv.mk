# EQUIVALENCE OF LAYOUT
# Kept apart from tools.mk, whose synthesis settings every stage depends on.

# Proves a layout stage's netlist equal to the synthesized netlist, register by register, with scan held off.
# Layout renames no register, so every flip-flop and clock gate pairs by name, and a gate-level reference has none
# of the x of out-of-range indexed reads that keep the proof against the RTL from an answer. With several clocks the
# guard against new pulses is left off. The scan outputs become plain wires of the reference, as the netlist loses
# them. Words: top, build folder, stage, constraints, sources (for the black boxes' pins).
define layout_equivalence
	rm -rf $(2)/layout_equiv
	mkdir -p $(2)/layout_equiv/in $(2)/logs
	gatesyn ref --top $(1) $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --blackbox ,$(EQUIV_BLACKBOXES)) \
	--remove-port scan_out -o $(2)/layout_equiv/in/ref.v $(5) \
	> $(2)/logs/layout_equiv_reference.log 2>&1 || { tail -n 20 $(2)/logs/layout_equiv_reference.log; exit 1; }
	DESIGN=$(1) BUILD=$(2) SDC=$(4) EQUIV_STAGE=$(3) EQUIV_NETLIST=$(2)/layout_equiv/in/net.v $(LAYOUT) \
	tools/equiv_netlist.tcl > $(2)/logs/layout_equiv_netlist.log 2>&1 \
	|| { tail -n 20 $(2)/logs/layout_equiv_netlist.log; exit 1; }
	sed -e '1,/);$$/s/, scan_out);$$/);/' -e 's/^  output \(\[[0-9]*:0\] \)\?scan_out;$$/  wire \1scan_out;/' \
	$(2)/1_synth.v > $(2)/layout_equiv/in/synth.v
	printf '%s\n' "input_paths:" "  - ['in/synth.v', 'in/ref.v.boxes']" "  - ['in/net.v', 'in/ref.v.boxes']" \
	"verilog_design1_top: '$(1)'" "verilog_design2_top: '$(1)'" "liberty_files: $(equiv_lib_list)" \
	"registers: paired" "clock: $(equiv_clock_list)" $(if $(word 2,$(EQUIV_CLOCKS)),"control_rule: off") \
	"constants: {scan_en: 0}" "threads: $(EQUIV_THREADS)" "budget_wall_s: $(EQUIV_WALL)" "log_file: 'equiv.log'" \
	> $(2)/layout_equiv/job.yaml
	cd $$(realpath $(2)/layout_equiv) && eqcheck --config job.yaml > equiv.out 2>&1 || { tail -n 3 equiv.out; exit 1; }
	grep -o "Verdict: .*" $(2)/layout_equiv/equiv.out | cut -c1-300
endef

# The same job once more on a copy of the netlist with one gate changed (its 500th AND2x2 made an OR2x2), which has
# to end NOT-EQUIVALENT (exit 1), so that the proof is seen to fail on a bad input. Word: build folder.
define layout_equivalence_bad
	rm -rf $(1)/layout_equiv_bad
	mkdir -p $(1)/layout_equiv_bad/in
	cp $(1)/layout_equiv/job.yaml $(1)/layout_equiv_bad/
	cp $(1)/layout_equiv/in/synth.v $(1)/layout_equiv/in/ref.v.boxes $(1)/layout_equiv_bad/in/
	awk '/^ AND2x2_ASAP7_75t_L / && ++n == 500 { sub(/AND2x2/, "OR2x2"); changed = 1 } { print } \
	END { exit !changed }' $(1)/layout_equiv/in/net.v > $(1)/layout_equiv_bad/in/net.v
	cd $$(realpath $(1)/layout_equiv_bad) && { eqcheck --config job.yaml > equiv.out 2>&1; status=$$?; \
	test $$status -eq 1 || { tail -n 3 equiv.out; echo "the changed netlist ended with exit $$status, not 1"; exit 1; }; }
	grep -o "Verdict: .*" $(1)/layout_equiv_bad/equiv.out | cut -c1-160
endef
