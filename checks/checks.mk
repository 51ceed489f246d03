# PROJECT CHECKS
include tools/checks.mk

CHECKS = build/checks
CHECK_STAGE ?= 7_place
KIT_LEF = $(FLOW_HOME)/platforms/asap7/lef
CELL_LEF = --lef $(KIT_LEF)/asap7_tech_1x_201209.lef --lef $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
	--lef $(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef
SRAM_LEF = --lef $(KIT_LEF)/fakeram7_256x256.lef --lef $(KIT_LEF)/fakeram_256x128.lef \
	--lef $(KIT_LEF)/fakeram7_256x32.lef
rtu_tile_LEF = $(CELL_LEF)
rtu_top_LEF = $(CELL_LEF) $(SRAM_LEF) --lef build/rtu_top/views/rtu_tile.lef

.PHONY: checks-tile checks-top checks-selftest checks-selftest-dft
.PHONY: check-floorplan-tile check-floorplan-top check-slvt-tile check-slvt-top
.PHONY: check-fanout-tile check-fanout-top check-stages-tile
.PHONY: check-scan-shift-tile check-scan-shift-top check-flat-timing check-clock-tree check-clock-tree-tile
.PHONY: check-netlist-top check-test-nets-tile check-test-nets-top

# The checks are light, so the layout tool keeps to a few threads beside a running flow.
checks-tile checks-top checks-selftest checks-selftest-dft check-floorplan-% check-stages-tile: LAYOUT_THREADS = 4
check-flat-timing check-clock-tree check-clock-tree-tile check-test-nets-%: LAYOUT_THREADS = 4
check-netlist-top $(CHECKS)/extract/%/parasitics/SS.spef: LAYOUT_THREADS = 4

checks-tile: check-floorplan-tile check-slvt-tile check-fanout-tile check-stages-tile check-scan-shift-tile \
	check-clock-tree-tile check-test-nets-tile
checks-top: check-floorplan-top check-slvt-top check-fanout-top check-scan-shift-top check-flat-timing check-clock-tree \
	check-test-nets-top

# FLOORPLAN AND SCAN
# The routing layers are read from the database, the rest from the DEF of the same stage.
floorplan_check = mkdir -p $(CHECKS)/$(1); rm -f $(CHECKS)/$(1)/layers.txt; \
	CHECK_DB=build/$(1)/$(CHECK_STAGE).odb CHECK_LAYERS=$(CHECKS)/$(1)/layers.txt \
	$(LAYOUT) checks/layers.tcl > $(CHECKS)/$(1)/layers.log 2>&1 || { tail -n 5 $(CHECKS)/$(1)/layers.log; exit 1; }; \
	python3 -B checks/floorplan.py --def build/$(1)/$(CHECK_STAGE).def $($(1)_LEF) --settings flow/$(1).tcl \
	--layers $(CHECKS)/$(1)/layers.txt --rtl rtl --report $(CHECKS)/$(1)/floorplan.rpt

check-floorplan-tile:
	$(call floorplan_check,rtu_tile)

check-floorplan-top:
	$(call floorplan_check,rtu_top)

# SLVT SHARE
slvt_check = mkdir -p $(CHECKS)/$(1); \
	python3 -B checks/slvt.py --def build/$(1)/$(CHECK_STAGE).def $($(1)_LEF) --report $(CHECKS)/$(1)/slvt.rpt

check-slvt-tile:
	$(call slvt_check,rtu_tile)

check-slvt-top:
	$(call slvt_check,rtu_top)

# DATAPATH FANOUT
# At the top only the feeders are judged, because the tiles are judged at their own level.
fanout_check = mkdir -p $(CHECKS)/$(1); \
	python3 -B checks/fanout.py --def build/$(1)/$(CHECK_STAGE).def $($(1)_LEF) --scope '$(2)' \
	--report $(CHECKS)/$(1)/fanout.rpt

check-fanout-tile:
	$(call fanout_check,rtu_tile,*)

check-fanout-top:
	$(call fanout_check,rtu_top,u_feeder)

# LANE STAGE BALANCE
check-stages-tile:
	mkdir -p $(CHECKS)/rtu_tile
	CHECK_DESIGN=build/rtu_tile/$(CHECK_STAGE).odb CHECK_SDC=constraints/rtu_tile.sdc \
	CHECK_REPORT=$(CHECKS)/rtu_tile/stages.rpt \
	$(LAYOUT) checks/stages.tcl > $(CHECKS)/rtu_tile/stages.log 2>&1 \
	|| { tail -n 20 $(CHECKS)/rtu_tile/stages.log; exit 1; }
	cat $(CHECKS)/rtu_tile/stages.rpt

# SCAN SHIFT
# Every chain of a netlist is flushed with a known stream in a gate-level simulation. The top runs through the
# tiles' chains, so it needs the tile's netlist too. A stage's netlist can be written from its database, for
# example SCAN_TOP_NETLIST=$(CHECKS)/rtu_top/7_place.v after make check-netlist-top CHECK_STAGE=7_place.
SCAN_TILE_NETLIST ?= build/rtu_tile/final.v
SCAN_TOP_NETLIST ?= build/rtu_top/final.v
SCAN_TILE_CHAINS ?= build/rtu_tile/scan_chains.txt
SCAN_TOP_CHAINS ?= build/rtu_top/scan_chains.txt
SCAN_LIBS = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*) \
	$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*))
SCAN_SRAMS = $(CHECKS)/sim_models/fakeram7_256x256.v $(CHECKS)/sim_models/fakeram_256x128.v \
	$(CHECKS)/sim_models/fakeram7_256x32.v

# The kit's Verilog models are RVT only and built on primitives with zero delay, so the cells are modelled from
# the functions of its Liberty instead.
$(CHECKS)/cell_models.v:
	mkdir -p $(CHECKS)
	yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_dir $(SCAN_LIBS); write_verilog -noattr $@"

$(SCAN_SRAMS) &: tb/sim_models.sh
	FLOW_HOME=$(FLOW_HOME) sh tb/sim_models.sh $(CHECKS)/sim_models

# Writes the netlist of the top's CHECK_STAGE from its database as it stands, for the scan shift before the top
# has a final netlist. Like every check target, it never runs the flow.
check-netlist-top:
	mkdir -p $(CHECKS)/rtu_top
	CHECK_DB=build/rtu_top/$(CHECK_STAGE).odb CHECK_NETLIST=$(CHECKS)/rtu_top/$(CHECK_STAGE).v $(LAYOUT) \
	checks/netlist.tcl > $(CHECKS)/rtu_top/netlist.log 2>&1 || { tail -n 5 $(CHECKS)/rtu_top/netlist.log; exit 1; }

scan_shift = mkdir -p $(CHECKS)/$(1); CHECK_SIMULATE="$(SIMULATE_NETLIST)" python3 -B checks/scan_shift.py \
	--design $(1) --tile-chains $(SCAN_TILE_CHAINS) --cells $(CHECKS)/cell_models.v \
	--clock-gate tb/models/ICGx1_ASAP7_75t_L.sv --package rtl/rtu_pkg.sv --bench tb/scan_shift_checker.sv \
	--out $(CHECKS)/$(1)/scan_shift --report $(CHECKS)/$(1)/scan_shift.rpt

check-scan-shift-tile: $(CHECKS)/cell_models.v
	$(call scan_shift,rtu_tile) --netlist $(SCAN_TILE_NETLIST) --bench tb/scan_shift_tile_tb.sv

check-scan-shift-top: $(CHECKS)/cell_models.v $(SCAN_SRAMS)
	$(call scan_shift,rtu_top) --netlist $(SCAN_TOP_NETLIST) --netlist $(SCAN_TILE_NETLIST) \
	--top-chains $(SCAN_TOP_CHAINS) $(addprefix --model ,$(SCAN_SRAMS)) --bench tb/scan_shift_top_tb.sv

# FLAT TIMING AND CLOCK TREE
# The top is timed with the tile's netlist under each instance. Sign-off's parasitics are read by default,
# because they reproduce its slacks. The router's own extraction of the same tile read setup 2 ps and hold
# 1 to 2 ps worse, so it stands in only for a layout that has not been through sign-off yet, for example
# FLAT_TILE_SPEF=$(CHECKS)/extract/rtu_tile/parasitics/SS.spef.
FLAT_TILE_NETLIST ?= build/rtu_tile/final.v
FLAT_TOP_NETLIST ?= build/rtu_top/final.v
FLAT_TILE_LAYOUT ?= build/rtu_tile/final.def
FLAT_TOP_LAYOUT ?= build/rtu_top/final.def
FLAT_TILE_SPEF ?= build/signoff/rtu_tile/parasitics/SS.spef
FLAT_TOP_SPEF ?= build/signoff/rtu_top/parasitics/SS.spef

# Sign-off keeps a copy of the DEF that it extracted, which must be the layout that is timed.
same_layout = if [ -f $(dir $(1))../layout/final.def ]; then cmp -s $(dir $(1))../layout/final.def $(2) \
	|| { echo "FAIL $(1) was extracted from another layout than $(2)"; exit 1; }; fi

# The router's extraction of a level's final database, kept beside a copy of its DEF as sign-off keeps its own.
# It is written once, so a later layout fails the comparison above until the folder is removed.
$(CHECKS)/extract/%/parasitics/SS.spef: checks/extract.tcl
	mkdir -p $(CHECKS)/extract/$*/parasitics $(CHECKS)/extract/$*/layout
	cp build/$*/final.def $(CHECKS)/extract/$*/layout/final.def
	CHECK_DB=build/$*/final.odb CHECK_SPEF=$@ $(LAYOUT) checks/extract.tcl > $(CHECKS)/extract/$*/extract.log 2>&1 \
	|| { tail -n 5 $(CHECKS)/extract/$*/extract.log; exit 1; }

flat_rtu_top = CHECK_NETLISTS="$(FLAT_TILE_NETLIST) $(FLAT_TOP_NETLIST)" CHECK_TOP_SPEF=$(FLAT_TOP_SPEF) \
	CHECK_TILE_SPEF=$(FLAT_TILE_SPEF)
flat_rtu_tile = CHECK_NETLISTS=$(FLAT_TILE_NETLIST) CHECK_TOP_SPEF=$(FLAT_TILE_SPEF) CHECK_TILE_SPEF=

# Runs one timing script on a level. Words: level, script, corners.
flat_session = mkdir -p $(CHECKS)/$(1); \
	$(flat_$(1)) CHECK_DESIGN=$(1) CHECK_SDC=constraints/$(1).sdc CHECK_CORNERS="$(3)" CHECK_PENDING=signoff/pending \
	CHECK_REPORT=$(CHECKS)/$(1)/$(2).rpt $(LAYOUT) checks/$(2).tcl > $(CHECKS)/$(1)/$(2).log 2>&1 \
	|| { tail -n 30 $(CHECKS)/$(1)/$(2).log; exit 1; }; \
	cat $(CHECKS)/$(1)/$(2).rpt

check-flat-timing:
	$(call same_layout,$(FLAT_TILE_SPEF),$(FLAT_TILE_LAYOUT))
	$(call same_layout,$(FLAT_TOP_SPEF),$(FLAT_TOP_LAYOUT))
	$(call flat_session,rtu_top,flat_timing,SS FF)

check-clock-tree:
	$(call same_layout,$(FLAT_TILE_SPEF),$(FLAT_TILE_LAYOUT))
	$(call same_layout,$(FLAT_TOP_SPEF),$(FLAT_TOP_LAYOUT))
	$(call flat_session,rtu_top,clock_tree,SS)

check-clock-tree-tile:
	$(call same_layout,$(FLAT_TILE_SPEF),$(FLAT_TILE_LAYOUT))
	$(call flat_session,rtu_tile,clock_tree,SS)

# TEST NETS
# The nets of test_mode and scan_en, with their buffered and inverted copies, are held to the slew and load limits
# at SS with their constants lifted. A routed stage is extracted.
test_nets_check = mkdir -p $(CHECKS)/$(1); \
	DESIGN=$(1) BUILD=build/$(1) SDC=constraints/$(1).sdc CHECK_STAGE=$(CHECK_STAGE) \
	CHECK_REPORT=$(CHECKS)/$(1)/test_nets.rpt $(LAYOUT) checks/test_nets.tcl > $(CHECKS)/$(1)/test_nets.log 2>&1 \
	|| { cat $(CHECKS)/$(1)/test_nets.rpt 2>/dev/null || tail -n 5 $(CHECKS)/$(1)/test_nets.log; exit 1; }; \
	cat $(CHECKS)/$(1)/test_nets.rpt

check-test-nets-tile:
	$(call test_nets_check,rtu_tile)

check-test-nets-top:
	$(call test_nets_check,rtu_top)

# BAD INPUTS
# Each check is run on inputs made wrong on purpose and must fail on every one of them. The inputs are edits of
# the placed tile, whatever stage the other targets read, because some of them test the placed utilization rule.
checks-selftest:
	mkdir -p $(CHECKS)/selftest
	CHECK_LAYOUT="$(LAYOUT)" FLOW_HOME=$(FLOW_HOME) python3 -B checks/selftest.py \
	--tile build/rtu_tile/7_place --out $(CHECKS)/selftest

# The scan, flat timing and clock tree checks are tried on edits of the routed tile, and the scan check also on a
# top netlist with one tile chain left open.
checks-selftest-dft: $(CHECKS)/cell_models.v $(SCAN_SRAMS)
	mkdir -p $(CHECKS)/selftest_dft
	CHECK_LAYOUT="$(LAYOUT)" CHECK_SIMULATE="$(SIMULATE_NETLIST)" python3 -B checks/selftest_dft.py \
	--tile-netlist $(SCAN_TILE_NETLIST) --tile-chains $(SCAN_TILE_CHAINS) --tile-spef $(FLAT_TILE_SPEF) \
	--top-netlist $(SCAN_TOP_NETLIST) --top-chains $(SCAN_TOP_CHAINS) --cells $(CHECKS)/cell_models.v \
	$(addprefix --sram ,$(SCAN_SRAMS)) --out $(CHECKS)/selftest_dft
