# PROJECT CHECKS
CHECKS = build/checks
CHECK_STAGE ?= 7_place
KIT_LEF = $(FLOW_HOME)/platforms/asap7/lef
CELL_LEF = --lef $(KIT_LEF)/asap7_tech_1x_201209.lef --lef $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
	--lef $(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef
SRAM_LEF = --lef $(KIT_LEF)/fakeram7_256x256.lef --lef $(KIT_LEF)/fakeram_256x128.lef \
	--lef $(KIT_LEF)/fakeram7_256x32.lef
rtu_tile_LEF = $(CELL_LEF)
rtu_top_LEF = $(CELL_LEF) $(SRAM_LEF) --lef build/rtu_top/views/rtu_tile.lef

.PHONY: checks-tile checks-top checks-selftest
.PHONY: check-floorplan-tile check-floorplan-top check-slvt-tile check-slvt-top
.PHONY: check-fanout-tile check-fanout-top check-stages-tile

# The checks are light, so the layout tool keeps to a few threads beside a running flow.
checks-tile checks-top checks-selftest check-floorplan-% check-stages-tile: LAYOUT_THREADS = 4

checks-tile: check-floorplan-tile check-slvt-tile check-fanout-tile check-stages-tile
checks-top: check-floorplan-top check-slvt-top check-fanout-top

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

# BAD INPUTS
# Each check is run on inputs made wrong on purpose and must fail on every one of them. The inputs are edits of
# the placed tile, whatever stage the other targets read, because some of them test the placed utilization rule.
checks-selftest:
	mkdir -p $(CHECKS)/selftest
	CHECK_LAYOUT="$(LAYOUT)" FLOW_HOME=$(FLOW_HOME) python3 -B checks/selftest.py \
	--tile build/rtu_tile/7_place --out $(CHECKS)/selftest
