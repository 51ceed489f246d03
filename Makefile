FLOW_HOME ?= /opt/orfs/flow
include tools/tools.mk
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

$(TILE)/6_scan_stitch.odb: $(TILE)/5_global_place.odb flow/scan_stitch.tcl $(TILE_FLOW)
	$(call tile_stage,scan_stitch,6_scan_stitch)

$(TILE)/7_place.odb: $(TILE)/6_scan_stitch.odb flow/place.tcl $(TILE_FLOW) $(TILE_SDC)
	$(call tile_stage,place,7_place)

$(TILE)/7_place.png: $(TILE)/7_place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TILE)/7_place.def PICTURE=$@ FLOW_HOME=$(FLOW_HOME) \
	openroad -no_init -no_splash -exit flow/picture.tcl > $(TILE)/logs/picture.log 2>&1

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
	SYNTH_BLACKBOXES=rtu_tile SYNTH_MACRO_LIBS="$(SRAM_LIBS)" \
	$(SYNTHESIZE) rtu_top $@ $(TOP_SDC) $(TOP_RTL) > $(TOP)/logs/1_synth.log 2>&1 \
	|| { tail -n 40 $(TOP)/logs/1_synth.log; exit 1; }; \
	echo "1_synth $$(( $$(date +%s) - start )) s" > $(TOP)/logs/1_synth.time

top-early: $(TOP)/1_synth.v
	signoff run signoff/rtu_top.toml --early $(TOP)/1_synth.v --out build/signoff-early-top

# CI
# CI takes the tile through placement and the top through synthesis, each with its early sign-off, and proves the
# placed tile equal to its RTL.
.PHONY: ci
ci: tile-early tile-equiv checks-tile top-early
	signoff run signoff/rtu_top.toml --only lock,design,bench
