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

.PHONY: top-views top-floorplan top-power-grid top-scan-swap top-global-place top-scan-stitch top-place
.PHONY: top-picture top-early-placed

top-views: $(TILE_VIEWS)
top-floorplan: $(TOP)/2_floorplan.odb
top-power-grid: $(TOP)/3_power_grid.odb
top-scan-swap: $(TOP)/4_scan_swap.odb
top-global-place: $(TOP)/5_global_place.odb
top-scan-stitch: $(TOP)/6_scan_stitch.odb
top-place: $(TOP)/7_place.odb
top-picture: $(TOP)/final.png

# TILE VIEWS
# The top is laid out against the routed tile's views. Copies stay beside the top's stages, so that each build
# keeps the views that it was made with.
$(TOP_VIEWS)/rtu_tile%: $(TILE)/views/rtu_tile%
	mkdir -p $(TOP_VIEWS)
	cp $< $@

# STAGES
$(TOP)/2_floorplan.odb: $(TOP)/1_synth.v $(TILE_VIEWS) flow/top_floorplan.tcl $(TOP_FLOW) $(TOP_SDC)
	$(call top_stage,top_floorplan,2_floorplan)

$(TOP)/3_power_grid.odb: $(TOP)/2_floorplan.odb flow/top_power_grid.tcl $(TOP_FLOW)
	$(call top_stage,top_power_grid,3_power_grid)

$(TOP)/4_scan_swap.odb: $(TOP)/3_power_grid.odb flow/scan_swap.tcl $(TOP_FLOW)
	$(call top_stage,scan_swap,4_scan_swap)

$(TOP)/5_global_place.odb: $(TOP)/4_scan_swap.odb flow/global_place.tcl $(TOP_FLOW) $(TOP_SDC)
	$(call top_stage,global_place,5_global_place)

$(TOP)/6_scan_stitch.odb: $(TOP)/5_global_place.odb flow/top_scan_stitch.tcl flow/scan_chain.tcl $(TOP_FLOW)
	$(call top_stage,top_scan_stitch,6_scan_stitch)

$(TOP)/7_place.odb: $(TOP)/6_scan_stitch.odb flow/top_place.tcl flow/place_report.tcl $(TOP_FLOW) $(TOP_SDC)
	$(call top_stage,top_place,7_place)

$(TOP)/7_place.png: $(TOP)/7_place.odb flow/top_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP)/7_place.def PICTURE=$@ TILE_LEF=$(TOP_VIEWS)/rtu_tile.lef \
	FLOW_HOME=$(FLOW_HOME) openroad -no_init -no_splash -exit flow/top_picture.tcl > $(TOP)/logs/picture.log 2>&1

top-early-placed: $(TOP)/7_place.odb
	signoff run signoff/rtu_top.toml --early $(TOP)/7_place.def --out build/signoff-early-top

# TOP FROM CLOCK TREE TO GDS
.PHONY: top top-cts top-global-route top-route top-eco top-port-eco top-final

top: top-final top-picture
top-cts: $(TOP)/8_cts.odb
top-global-route: $(TOP)/9_global_route.odb
top-route: $(TOP)/10_route.odb
top-eco: $(TOP)/11_eco.odb
top-port-eco: $(TOP)/12_port_eco.odb
top-final: $(TOP)/final.odb $(TOP)/final.def $(TOP)/final.gds

$(TOP)/8_cts.odb: $(TOP)/7_place.odb flow/top_clock_tree.tcl $(TOP_FLOW) $(TOP_SDC)
	$(call top_stage,top_clock_tree,8_cts)

# The stage saves its database before it fails on overflow, so that the congestion can be looked at.
$(TOP)/9_global_route.odb: $(TOP)/8_cts.odb flow/top_global_route.tcl $(TOP_FLOW) $(TOP_SDC)
	$(call top_stage,top_global_route,9_global_route)

$(TOP)/10_route.odb: $(TOP)/9_global_route.odb flow/top_route.tcl flow/route_checks.tcl $(TOP_FLOW) $(TOP_SDC)
	$(call top_stage,top_route,10_route)

# ECO
# Repairs what still misses on the routed database and routes the touched nets again. Words: level, build folder.
eco_stage = mkdir -p $(2)/logs $(2)/reports; \
	start=$$(date +%s); \
	DESIGN=$(1) BUILD=$(2) SDC=constraints/$(1).sdc ECO_FROM=10_route ECO_TO=11_eco \
	REPAIR_SETTINGS=$(ECO_SETTINGS_$(1)) $(LAYOUT) flow/eco.tcl > $(2)/logs/11_eco.log 2>&1 || { tail -n 40 $(2)/logs/11_eco.log; exit 1; }; \
	echo "11_eco $$(( $$(date +%s) - start )) s" > $(2)/logs/11_eco.time

$(TOP)/11_eco.odb: $(TOP)/10_route.odb flow/eco.tcl flow/port_buffers.tcl flow/route_checks.tcl $(ECO_SETTINGS_rtu_top) $(TOP_FLOW) $(TOP_SDC)
	$(call eco_stage,rtu_top,$(TOP))

# PORT REGISTERS AND PORT BUFFERS
# Edits on the routed top (flow/top_port_eco.tcl), then the ECO rounds that repair what they cost.
$(TOP)/12_port_eco.odb: $(TOP)/11_eco.odb flow/top_port_eco.tcl flow/eco.tcl flow/port_buffers.tcl flow/route_checks.tcl $(ECO_SETTINGS_rtu_top) $(TOP_FLOW) $(TOP_SDC)
	mkdir -p $(TOP)/logs $(TOP)/reports; \
	start=$$(date +%s); \
	DESIGN=rtu_top BUILD=$(TOP) SDC=$(TOP_SDC) ECO_FROM=11_eco ECO_TO=12_port_eco ECO_EDITS=flow/top_port_eco.tcl \
	ECO_REPORTS=port_eco REPAIR_SETTINGS=$(ECO_SETTINGS_rtu_top) $(LAYOUT) flow/eco.tcl > $(TOP)/logs/12_port_eco.log 2>&1 \
	|| { tail -n 40 $(TOP)/logs/12_port_eco.log; exit 1; }; \
	echo "12_port_eco $$(( $$(date +%s) - start )) s" > $(TOP)/logs/12_port_eco.time

.PHONY: tile-eco
tile-eco: $(TILE)/11_eco.odb

$(TILE)/11_eco.odb: $(TILE)/10_route.odb flow/eco.tcl flow/port_buffers.tcl flow/route_checks.tcl $(TILE_FLOW) $(TILE_SDC)
	$(call eco_stage,rtu_tile,$(TILE))

# FINISH
$(TOP)/final.odb $(TOP)/final.def $(TOP)/final.v &: $(TOP)/12_port_eco.odb flow/top_finish.tcl $(TOP_FLOW)
	$(call top_stage,top_finish,final)

# GDS
# The tile's cells come from its own GDS. The SRAM views of the kit have no GDS, so the SRAMs stay empty cells
# of their LEF's name.
TOP_LEFS = $(KIT_LEFS) $(KIT)/lef/fakeram7_256x256.lef $(KIT)/lef/fakeram_256x128.lef $(KIT)/lef/fakeram7_256x32.lef \
	$(TOP_VIEWS)/rtu_tile.lef

$(TOP)/klayout.lyt: $(KIT)/KLayout/asap7.lyt $(TILE_VIEWS)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ --lef-files $(TOP_LEFS) \
	--reference-dir $(TOP)

$(TOP)/final.gds: $(TOP)/final.def $(TOP)/klayout.lyt $(TILE)/final.gds
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=rtu_top -rd in_def=$(TOP)/final.def \
	-rd in_files="$(KIT_GDS) $(TILE)/final.gds" -rd seal_file= -rd out_file=$@ -rd tech_file=$(TOP)/klayout.lyt \
	-rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(TOP)/logs/gds.log 2>&1 \
	|| { tail -n 20 $(TOP)/logs/gds.log; exit 1; }

# PICTURE
$(TOP)/final.png: $(TOP)/final.def flow/top_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP)/final.def PICTURE=$@ TILE_LEF=$(TOP_VIEWS)/rtu_tile.lef \
	FLOW_HOME=$(FLOW_HOME) openroad -no_init -no_splash -exit flow/top_picture.tcl > $(TOP)/logs/final_picture.log 2>&1

# EQUIVALENCE
# The tiles are black boxes, as in synthesis, and the SRAMs cells of their timing models, so both are compared at
# their pins.
.PHONY: top-route-equiv top-eco-equiv top-final-equiv top-layout-equiv top-layout-equiv-bad

TOP_EQUIV = top-route-equiv top-eco-equiv top-final-equiv top-layout-equiv
$(TOP_EQUIV): EQUIV_LIBS += $(SRAM_LIBS)
$(TOP_EQUIV): EQUIV_BLACKBOXES = rtu_tile
$(TOP_EQUIV): EQUIV_CLOCKS = clk hclk
# The proof against the RTL runs from both resets. Indexed reads past the end of an array give x in the RTL, such
# as spare[spare_read] of the slot table's three spare entries, where reset and the wrap at 2 keep the index in
# range; they are taken as any value that serves. With them free, the search found no relation between the
# registers in 1,800 s.
top-route-equiv top-eco-equiv top-final-equiv: EQUIV_RESETS = rst_n hresetn
top-route-equiv top-eco-equiv top-final-equiv: EQUIV_GOLDEN_X = dont_care

top-route-equiv: $(TOP)/10_route.odb tools/equiv_netlist.tcl
	$(call equivalence,rtu_top,$(TOP),10_route,$(TOP_SDC),$(TOP_RTL))

top-eco-equiv: $(TOP)/12_port_eco.odb tools/equiv_netlist.tcl
	$(call equivalence,rtu_top,$(TOP),12_port_eco,$(TOP_SDC),$(TOP_RTL))

top-final-equiv: $(TOP)/final.odb tools/equiv_netlist.tcl
	$(call equivalence,rtu_top,$(TOP),final,$(TOP_SDC),$(TOP_RTL))

# The netlist after the last ECO stage against the synthesized one, registers paired by name: what layout did to
# the function, from any state and with no x, which says more of layout than the proof against the RTL.
top-layout-equiv: $(TOP)/12_port_eco.odb $(TOP)/1_synth.v tools/equiv_netlist.tcl
	$(call layout_equivalence,rtu_top,$(TOP),12_port_eco,$(TOP_SDC),$(TOP_RTL))

# The same proof on a copy with one gate changed has to find the difference.
top-layout-equiv-bad: top-layout-equiv
	$(call layout_equivalence_bad,$(TOP))
