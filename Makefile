FLOW_HOME ?= /opt/orfs/flow
include tools/tools.mk
include tools/sim.mk
include tools/layout_equiv.mk

# Every source file takes back the date of its last change of content, so that a stage is redone only when the
# content of its inputs changes, and a checkout or an unchanged save leaves the results in place.
$(shell python3 -B flow/content_dates.py build/content_dates.json rtl constraints flow tools checks tb tests model \
	signoff designs design.json)
-include checks/checks.mk

# TILE
TILE = build/rtu_tile
TILE_RTL = rtl/rtu_pkg.sv rtl/rtu_clock_gate.sv rtl/rtu_lane.sv rtl/rtu_tile.sv
TILE_SDC = constraints/rtu_tile.sdc
TILE_FLOW = flow/setup.tcl flow/rtu_tile.tcl

# Runs one layout stage of the tile and records its log and time.
tile_stage = mkdir -p $(TILE)/logs $(TILE)/reports; \
	start=$$(date +%s); \
	DESIGN=rtu_tile BUILD=$(TILE) SDC=$(TILE_SDC) $(LAYOUT) flow/$(1).tcl > $(TILE)/logs/$(2).log 2>&1 \
	|| { tail -n 40 $(TILE)/logs/$(2).log; exit 1; }; \
	echo "$(2) $$(( $$(date +%s) - start )) s" > $(TILE)/logs/$(2).time

.PHONY: tile-synth tile-floorplan tile-power-grid tile-scan-swap tile-global-place tile-scan-stitch tile-place
.PHONY: tile-picture tile-equiv tile-early
.PHONY: tile tile-cts tile-route tile-final tile-views

tile-synth: $(TILE)/1_synth.v
tile-floorplan: $(TILE)/2_floorplan.odb
tile-power-grid: $(TILE)/3_power_grid.odb
tile-scan-swap: $(TILE)/4_scan_swap.odb
tile-global-place: $(TILE)/5_global_place.odb
tile-scan-stitch: $(TILE)/6_scan_stitch.odb
tile-place: $(TILE)/7_place.odb
tile-picture: $(TILE)/7_place.png

$(TILE)/1_synth.v: $(TILE_RTL) $(TILE_SDC) tools/synth.tcl tools/tools.mk
	mkdir -p $(TILE)/logs
	start=$$(date +%s); \
	$(SYNTHESIZE) rtu_tile $@ $(TILE_SDC) $(TILE_RTL) > $(TILE)/logs/1_synth.log 2>&1 \
	|| { tail -n 40 $(TILE)/logs/1_synth.log; exit 1; }; \
	echo "1_synth $$(( $$(date +%s) - start )) s" > $(TILE)/logs/1_synth.time

$(TILE)/2_floorplan.odb: $(TILE)/1_synth.v flow/floorplan.tcl $(TILE_FLOW) $(TILE_SDC)
	$(call tile_stage,floorplan,2_floorplan)

$(TILE)/3_power_grid.odb: $(TILE)/2_floorplan.odb flow/power_grid.tcl $(TILE_FLOW)
	$(call tile_stage,power_grid,3_power_grid)

$(TILE)/4_scan_swap.odb: $(TILE)/3_power_grid.odb flow/scan_swap.tcl $(TILE_FLOW)
	$(call tile_stage,scan_swap,4_scan_swap)

$(TILE)/5_global_place.odb: $(TILE)/4_scan_swap.odb flow/global_place.tcl $(TILE_FLOW) $(TILE_SDC)
	$(call tile_stage,global_place,5_global_place)

$(TILE)/6_scan_stitch.odb: $(TILE)/5_global_place.odb flow/scan_stitch.tcl flow/scan_chain.tcl $(TILE_FLOW)
	$(call tile_stage,scan_stitch,6_scan_stitch)

$(TILE)/7_place.odb: $(TILE)/6_scan_stitch.odb flow/place.tcl flow/place_report.tcl $(TILE_FLOW) $(TILE_SDC)
	$(call tile_stage,place,7_place)

$(TILE)/7_place.png: $(TILE)/7_place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TILE)/7_place.def PICTURE=$@ FLOW_HOME=$(FLOW_HOME) \
	openroad -no_init -no_splash -exit flow/picture.tcl > $(TILE)/logs/picture.log 2>&1

# TILE FROM CLOCK TREE TO GDS
TILE_HANDOFF = $(TILE)/views/rtu_tile.lef $(TILE)/views/rtu_tile_SS.lib $(TILE)/views/rtu_tile_TT.lib \
	$(TILE)/views/rtu_tile_FF.lib

tile: tile-final tile-views $(TILE)/final.png
tile-cts: $(TILE)/8_cts.odb
tile-route: $(TILE)/10_route.odb
tile-final: $(TILE)/final.odb $(TILE)/final.gds
tile-views: $(TILE_HANDOFF)

$(TILE)/8_cts.odb: $(TILE)/7_place.odb flow/clock_tree.tcl $(TILE_FLOW) $(TILE_SDC)
	$(call tile_stage,clock_tree,8_cts)

# Global routing saves its own database before detailed routing starts.
$(TILE)/9_global_route.odb $(TILE)/10_route.odb &: $(TILE)/8_cts.odb flow/route.tcl flow/route_checks.tcl $(TILE_FLOW) $(TILE_SDC)
	$(call tile_stage,route,10_route)

$(TILE)/final.odb $(TILE)/final.def $(TILE)/final.v &: $(TILE)/10_route.odb flow/finish.tcl $(TILE_FLOW)
	$(call tile_stage,finish,final)

$(TILE)/final.png: $(TILE)/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TILE)/final.def PICTURE=$@ FLOW_HOME=$(FLOW_HOME) \
	openroad -no_init -no_splash -exit flow/picture.tcl > $(TILE)/logs/final_picture.log 2>&1

# GDS
KIT = $(FLOW_HOME)/platforms/asap7
KIT_LEFS = $(KIT)/lef/asap7_tech_1x_201209.lef $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
KIT_GDS = $(KIT)/gds/asap7sc7p5t_28_L_220121a.gds $(KIT)/gds/asap7sc7p5t_28_SL_220121a.gds

# KLayout finds the LEFs relative to the DEF's folder, or the GDS loses its vias with only a warning.
$(TILE)/klayout.lyt: $(KIT)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ --lef-files $(KIT_LEFS) \
	--reference-dir $(TILE)

$(TILE)/final.gds: $(TILE)/final.def $(TILE)/klayout.lyt
	klayout -zz -rd design_name=rtu_tile -rd in_def=$(TILE)/final.def -rd in_files="$(KIT_GDS)" -rd seal_file= \
	-rd out_file=$@ -rd tech_file=$(TILE)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py \
	> $(TILE)/logs/gds.log 2>&1 || { tail -n 20 $(TILE)/logs/gds.log; exit 1; }

# VIEWS
# Writes one corner's timing model of the routed tile, and at SS its abstract too.
tile_view = DESIGN=rtu_tile BUILD=$(TILE) CORNER=$(1) SDC=$(TILE)/views/rtu_tile.sdc \
	$(LAYOUT) flow/views.tcl > $(TILE)/logs/views_$(1).log 2>&1 \
	|| { tail -n 40 $(TILE)/logs/views_$(1).log; exit 1; }

# The views are timed without the ports' driving cell, which the top's own drivers replace.
$(TILE)/views/rtu_tile.sdc: $(TILE_SDC)
	mkdir -p $(TILE)/views
	grep -v set_driving_cell $(TILE_SDC) > $@

$(TILE)/views/rtu_tile.lef $(TILE)/views/rtu_tile_SS.lib &: $(TILE)/final.odb $(TILE)/views/rtu_tile.sdc flow/views.tcl
	$(call tile_view,SS)

$(TILE)/views/rtu_tile_TT.lib: $(TILE)/final.odb $(TILE)/views/rtu_tile.sdc flow/views.tcl
	$(call tile_view,TT)

$(TILE)/views/rtu_tile_FF.lib: $(TILE)/final.odb $(TILE)/views/rtu_tile.sdc flow/views.tcl
	$(call tile_view,FF)

tile-equiv: $(TILE)/7_place.odb tools/equiv_netlist.tcl
	$(call equivalence,rtu_tile,$(TILE),7_place,$(TILE_SDC),$(TILE_RTL))

tile-early: $(TILE)/7_place.odb
	signoff run signoff/rtu_tile.toml --early $(TILE)/7_place.def --out build/signoff-early-tile

# TOP
TOP = build/rtu_top
TOP_RTL = rtl/rtu_pkg.sv rtl/rtu_sram_256x256.sv rtl/rtu_sram_256x128.sv rtl/rtu_sram_256x32.sv \
	rtl/rtu_clock_gate.sv rtl/rtu_sync.sv rtl/rtu_reset_sync.sv rtl/rtu_lane.sv rtl/rtu_tile.sv \
	rtl/rtu_setup.sv rtl/rtu_feeder.sv rtl/rtu_ray_in.sv rtl/rtu_pair_queue.sv rtl/rtu_fill.sv \
	rtl/rtu_slot_table.sv rtl/rtu_arbiter.sv rtl/rtu_alpha.sv rtl/rtu_regs.sv rtl/rtu_top.sv
TOP_SDC = constraints/rtu_top.sdc
SRAM_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x256.lib \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x32.lib

.PHONY: top-synth top-early

top-synth: $(TOP)/1_synth.v

# The tiles stay instances of the hardened block.
$(TOP)/1_synth.v: $(TOP_RTL) $(TOP_SDC) tools/synth.tcl tools/tools.mk
	mkdir -p $(TOP)/logs
	start=$$(date +%s); \
	SYNTH_BLACKBOXES=rtu_tile SYNTH_MACRO_LIBS="$(SRAM_LIBS)" SYNTH_ASYNC_INPUTS=rst_n \
	$(SYNTHESIZE) rtu_top $@ $(TOP_SDC) $(TOP_RTL) > $(TOP)/logs/1_synth.log 2>&1 \
	|| { tail -n 40 $(TOP)/logs/1_synth.log; exit 1; }; \
	echo "1_synth $$(( $$(date +%s) - start )) s" > $(TOP)/logs/1_synth.time

top-early: $(TOP)/1_synth.v
	signoff run signoff/rtu_top.toml --early $(TOP)/1_synth.v --out build/signoff-early-top

# CI
# The function checks at both levels with coverage and mutants, the four-state reset check, the tile through
# routing to GDS and views, the top through detailed routing, each level's routed stage held to its slack and
# routing, the early sign-off on the placed layouts, the floorplan, SLVT, stage and scan shift checks, and the routed
# tile and top proved equal to their RTL, the top also to its synthesized netlist.
CI = build/ci
SIGNOFF_JOBS ?= 4

.PHONY: ci ci-function ci-flow ci-results ci-early ci-checks ci-equiv

ci: ci-function ci-flow ci-results ci-early ci-checks ci-equiv

ci-function:
	signoff run signoff/rtu_tile.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(CI)/tile-function
	signoff run signoff/rtu_top.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(CI)/top-function
	$(MAKE) check-reset-x

# The top's router reads its setup margin only after the ECO stages, which repair to the margin that sign-off's
# extraction needs, so CI judges the top after the last of them.
ci-flow: tile top-port-eco

ci-results: ci-flow
	python3 -B checks/flow_result.py rtu_tile $(TILE)/reports route
	python3 -B checks/flow_result.py rtu_top $(TOP)/reports port_eco

ci-early: ci-flow
	signoff run signoff/rtu_tile.toml --early $(TILE)/7_place.def --out $(CI)/tile-early
	signoff run signoff/rtu_top.toml --early $(TOP)/7_place.def --out $(CI)/top-early

ci-checks: ci-flow
	$(MAKE) check-floorplan-tile check-floorplan-top check-slvt-tile check-slvt-top check-stages-tile CHECK_STAGE=7_place
	$(MAKE) check-floorplan-tile check-slvt-tile check-stages-tile CHECK_STAGE=final
	$(MAKE) check-floorplan-top check-slvt-top check-fanout-top CHECK_STAGE=10_route
	$(MAKE) check-scan-shift-tile
	$(MAKE) check-test-nets-tile CHECK_STAGE=final
	$(MAKE) check-test-nets-top CHECK_STAGE=10_route
	$(MAKE) check-netlist-top CHECK_STAGE=10_route
	$(MAKE) check-scan-shift-top SCAN_TOP_NETLIST=$(CHECKS)/rtu_top/10_route.v

# The routed tile and the top after its last ECO stage against their RTL, the top also against its synthesized
# netlist, and that proof once on a netlist with one gate changed, where it has to fail.
ci-equiv: tile-final-equiv top-eco-equiv top-layout-equiv-bad

tile-final-equiv: $(TILE)/final.odb tools/equiv_netlist.tcl
	$(call equivalence,rtu_tile,$(TILE),final,$(TILE_SDC),$(TILE_RTL))

# CASES AND MODELS
.PHONY: cases model

cases:
	python3 -B model/gen_cases.py
	python3 -B model/check_model.py --cases tests/cases

model:
	mkdir -p build/model
	sed -e 's/^  SLOTS: 2;/  SLOTS: 1;/' -e 's/^  RAYS: 3;.*$$/  RAYS: 5;/' model/protocol/slot_messages.m \
	> build/model/slot_messages_wrap.m
	for m in model/protocol/slot_messages.m build/model/slot_messages_wrap.m model/protocol/slot_pipeline.m; do \
	  n=build/model/$$(basename $$m .m); \
	  rumur --threads 4 --deadlock-detection stuck --output $$n.c $$m || exit 1; \
	  gcc -std=c11 -O2 -mcx16 -o $$n $$n.c -lpthread || exit 1; \
	  timeout 300 $$n > $$n.log 2>&1; \
	  grep -q "No error found" $$n.log || { tail -20 $$n.log; exit 1; }; \
	  grep "states, " $$n.log | tail -1; \
	done

include flow/top.mk
include flow/views.mk

# PICTURES
# The small layout pictures of the documents are reduced from the flow's own.
.PHONY: pictures

pictures: $(TOP)/final.png $(TILE)/final.png
	mkdir -p doc/images
	convert $(TOP)/final.png -resize 900x -colors 64 PNG8:doc/images/rtu_top_routed.png
	convert $(TILE)/final.png -resize 600x -colors 64 PNG8:doc/images/rtu_tile_routed.png

# SIGN-OFF
# Both levels are built to GDS with the hand-off views, then each level's whole sign-off runs, the tile first, with
# the figures recorded in runs/signoff.csv. The project's own checks on the routed layouts read sign-off's
# parasitics: the tile's checks, the four-state reset check and the proofs of both final netlists against the RTL
# run beside the top's sign-off, once the tile's has ended, and the top's checks after it. A failing sign-off still
# runs the checks, and the target fails after them.
.PHONY: signoff

signoff: tile top views
	status=0; \
	signoff run signoff/rtu_tile.toml -j $(SIGNOFF_JOBS) --record || status=1; \
	$(MAKE) -k checks-tile check-reset-x tile-final-equiv top-final-equiv CHECK_STAGE=final \
		> build/signoff_checks.log 2>&1 & checks=$$!; \
	signoff run signoff/rtu_top.toml -j $(SIGNOFF_JOBS) --record || status=1; \
	wait $$checks || status=1; \
	cat build/signoff_checks.log; \
	$(MAKE) -k checks-top CHECK_STAGE=final || status=1; \
	exit $$status
