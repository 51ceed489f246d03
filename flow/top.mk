# TOP LAYOUT
TOP_FLOW = flow/setup.tcl flow/rtu_top.tcl
TOP_VIEWS = $(TOP)/views
TILE_VIEWS = $(TOP_VIEWS)/rtu_tile.lef $(TOP_VIEWS)/rtu_tile_SS.lib $(TOP_VIEWS)/rtu_tile_TT.lib $(TOP_VIEWS)/rtu_tile_FF.lib

# Runs one layout stage of the top and records its log and time.
top_stage = mkdir -p $(TOP)/logs $(TOP)/reports; \
	start=$$(date +%s); \
	DESIGN=rtu_top BUILD=$(TOP) SDC=$(TOP_SDC) $(LAYOUT) flow/$(1).tcl > $(TOP)/logs/$(2).log 2>&1 \
	|| { tail -n 40 $(TOP)/logs/$(2).log; exit 1; }; \
	echo "$(2) $$(( $$(date +%s) - start )) s" > $(TOP)/logs/$(2).time

# Writes one corner's timing model of the placed tile, and at SS its abstract too.
top_tile_view = mkdir -p $(TOP_VIEWS) $(TOP)/logs; \
	CORNER=$(1) VIEWS=$(TOP_VIEWS) TILE_DB=$(TILE)/7_place.odb SDC=$(TOP_VIEWS)/rtu_tile.sdc \
	$(LAYOUT) flow/top_tile_views.tcl > $(TOP)/logs/tile_view_$(1).log 2>&1 \
	|| { tail -n 40 $(TOP)/logs/tile_view_$(1).log; exit 1; }

.PHONY: top-views top-floorplan top-power-grid top-scan-swap top-global-place top-scan-stitch top-place
.PHONY: top-picture top-early-placed

top-views: $(TILE_VIEWS)
top-floorplan: $(TOP)/2_floorplan.odb
top-power-grid: $(TOP)/3_power_grid.odb
top-scan-swap: $(TOP)/4_scan_swap.odb
top-global-place: $(TOP)/5_global_place.odb
top-scan-stitch: $(TOP)/6_scan_stitch.odb
top-place: $(TOP)/7_place.odb
top-picture: $(TOP)/7_place.png

# TILE VIEWS
# The views are timed without the ports' driving cell, which the top's own drivers replace.
$(TOP_VIEWS)/rtu_tile.sdc: $(TILE_SDC)
	mkdir -p $(TOP_VIEWS)
	grep -v set_driving_cell $(TILE_SDC) > $@

$(TOP_VIEWS)/rtu_tile.lef $(TOP_VIEWS)/rtu_tile_SS.lib &: $(TILE)/7_place.odb $(TOP_VIEWS)/rtu_tile.sdc flow/top_tile_views.tcl
	$(call top_tile_view,SS)

$(TOP_VIEWS)/rtu_tile_TT.lib: $(TILE)/7_place.odb $(TOP_VIEWS)/rtu_tile.sdc flow/top_tile_views.tcl
	$(call top_tile_view,TT)

$(TOP_VIEWS)/rtu_tile_FF.lib: $(TILE)/7_place.odb $(TOP_VIEWS)/rtu_tile.sdc flow/top_tile_views.tcl
	$(call top_tile_view,FF)

# STAGES
$(TOP)/2_floorplan.odb: $(TOP)/1_synth.v $(TILE_VIEWS) flow/top_floorplan.tcl $(TOP_FLOW) $(TOP_SDC)
	$(call top_stage,top_floorplan,2_floorplan)

$(TOP)/3_power_grid.odb: $(TOP)/2_floorplan.odb flow/top_power_grid.tcl $(TOP_FLOW)
	$(call top_stage,top_power_grid,3_power_grid)

$(TOP)/4_scan_swap.odb: $(TOP)/3_power_grid.odb flow/scan_swap.tcl $(TOP_FLOW)
	$(call top_stage,scan_swap,4_scan_swap)

$(TOP)/5_global_place.odb: $(TOP)/4_scan_swap.odb flow/global_place.tcl $(TOP_FLOW) $(TOP_SDC)
	$(call top_stage,global_place,5_global_place)

$(TOP)/6_scan_stitch.odb: $(TOP)/5_global_place.odb flow/top_scan_stitch.tcl $(TOP_FLOW)
	$(call top_stage,top_scan_stitch,6_scan_stitch)

$(TOP)/7_place.odb: $(TOP)/6_scan_stitch.odb flow/place.tcl $(TOP_FLOW) $(TOP_SDC)
	$(call top_stage,place,7_place)

$(TOP)/7_place.png: $(TOP)/7_place.odb flow/top_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP)/7_place.def PICTURE=$@ TILE_LEF=$(TOP_VIEWS)/rtu_tile.lef \
	FLOW_HOME=$(FLOW_HOME) openroad -no_init -no_splash -exit flow/top_picture.tcl > $(TOP)/logs/picture.log 2>&1

top-early-placed: $(TOP)/7_place.odb
	signoff run signoff/rtu_top.toml --early $(TOP)/7_place.def --out build/signoff-early-top
