# HAND-OFF VIEWS
VIEWS = build/views
VIEW_CORNERS = SS TT FF
VIEW_MODES = func shift
VIEW_RUN ?= unnamed
VIEW_FILES = $(VIEWS)/rtu_top.gds $(VIEWS)/rtu_top.lef $(VIEWS)/rtu_top_pins.txt $(VIEWS)/rtu_top.v \
	$(VIEWS)/rtu_tile.v $(VIEW_CORNERS:%=$(VIEWS)/rtu_top_%.lib) $(VIEW_CORNERS:%=$(VIEWS)/rtu_top_%.spef) \
	$(VIEW_CORNERS:%=$(VIEWS)/rtu_tile_%.spef) $(VIEW_MODES:%=$(VIEWS)/rtu_top_%.sdc) $(VIEWS)/lane_stages.rpt

.PHONY: views

views: $(VIEW_FILES) $(VIEWS)/logs/models.rpt
	cd $(VIEWS) && sha256sum $(notdir $(VIEW_FILES)) > manifest.txt
	ls -l $(VIEW_FILES)

views $(VIEWS)/%: LAYOUT_THREADS = 4

# Runs one layout script of a view. Words: script, log, environment.
view_run = mkdir -p $(VIEWS)/logs $(VIEWS)/work; \
	$(3) $(LAYOUT) flow/$(1).tcl > $(VIEWS)/logs/$(2).log 2>&1 \
	|| { tail -n 30 $(VIEWS)/logs/$(2).log; echo "FAIL views: $(2) stopped, see $(VIEWS)/logs/$(2).log"; exit 1; }

# STREAM
# The top's stream already holds the tile's stream and the kit's cells, with each SRAM as the empty cell of its
# abstract, which is what sign-off reads. It is checked and handed on as it is.
$(VIEWS)/rtu_top.gds: $(TOP)/final.gds $(TOP)/final.def checks/gds_cells.py
	mkdir -p $(VIEWS)/logs
	python3 -B checks/gds_cells.py --gds $(TOP)/final.gds --def $(TOP)/final.def --empty 'fakeram*' \
	--report $(VIEWS)/logs/rtu_top_gds.rpt
	cp $(TOP)/final.gds $@

# ABSTRACT
$(VIEWS)/rtu_top.lef $(VIEWS)/rtu_top_pins.txt &: $(TOP)/final.odb $(TOP)/final.def flow/abstract.tcl \
	checks/abstract.py flow/rtu_top.tcl
	$(call view_run,abstract,abstract,BUILD=$(TOP) VIEW_LEF=$(VIEWS)/work/rtu_top.lef)
	python3 -B checks/abstract.py --lef $(VIEWS)/work/rtu_top.lef --def $(TOP)/final.def --settings flow/rtu_top.tcl \
	--pins $(VIEWS)/rtu_top_pins.txt --report $(VIEWS)/logs/rtu_top_abstract.rpt
	cp $(VIEWS)/work/rtu_top.lef $(VIEWS)/rtu_top.lef

# NETLISTS
$(VIEWS)/rtu_top.v $(VIEWS)/rtu_tile.v: $(VIEWS)/%.v: build/%/final.v
	mkdir -p $(VIEWS)
	grep -q "^module $* " $< || { echo "FAIL views: $< holds no module $*"; exit 1; }
	cp $< $@

# PARASITICS
$(VIEW_CORNERS:%=$(VIEWS)/rtu_top_%.spef): $(VIEWS)/rtu_top_%.spef: $(TOP)/final.odb flow/extract.tcl
	$(call view_run,extract,extract_rtu_top_$*,BUILD=$(TOP) CORNER=$* VIEW_SPEF=$(VIEWS)/work/rtu_top_$*.spef)
	mv $(VIEWS)/work/rtu_top_$*.spef $@

$(VIEW_CORNERS:%=$(VIEWS)/rtu_tile_%.spef): $(VIEWS)/rtu_tile_%.spef: $(TILE)/final.odb flow/extract.tcl
	$(call view_run,extract,extract_rtu_tile_$*,BUILD=$(TILE) CORNER=$* VIEW_SPEF=$(VIEWS)/work/rtu_tile_$*.spef)
	mv $(VIEWS)/work/rtu_tile_$*.spef $@

# TIMING MODELS
# The models are written without the ports' driving cell, which the writer would count into every arc.
$(VIEWS)/work/rtu_top_model.sdc: $(TOP_SDC)
	mkdir -p $(VIEWS)/work
	grep -v set_driving_cell $< > $@

# Each corner is written by a run of its own, because with several corners loaded every model takes the
# slow corner's delays. The checks compare the three.
$(VIEW_CORNERS:%=$(VIEWS)/rtu_top_%.lib): $(VIEWS)/rtu_top_%.lib: $(TOP)/final.v $(TILE)/final.v \
	$(VIEWS)/rtu_top_%.spef $(VIEWS)/rtu_tile_%.spef $(VIEWS)/work/rtu_top_model.sdc flow/timing_model.tcl \
	checks/flat_session.tcl
	$(call view_run,timing_model,model_$*,CHECK_DESIGN=rtu_top CHECK_CORNERS=$* \
	CHECK_NETLISTS="$(TILE)/final.v $(TOP)/final.v" CHECK_SDC=$(VIEWS)/work/rtu_top_model.sdc \
	CHECK_TOP_SPEF=$(VIEWS)/rtu_top_$*.spef CHECK_TILE_SPEF=$(VIEWS)/rtu_tile_$*.spef \
	CHECK_REPORT=$(VIEWS)/work/model_$*.rpt VIEW_LIB=$(VIEWS)/work/rtu_top_$*.lib)
	cp $(VIEWS)/work/rtu_top_$*.lib $@

$(VIEWS)/logs/models.rpt: $(VIEW_CORNERS:%=$(VIEWS)/rtu_top_%.lib) $(VIEWS)/rtu_top.lef checks/liberty.py
	python3 -B checks/liberty.py $(foreach corner,$(VIEW_CORNERS),--lib $(corner)=$(VIEWS)/rtu_top_$(corner).lib) \
	--lef $(VIEWS)/rtu_top.lef --cell rtu_top --clock clk --clock hclk --report $(VIEWS)/work/models.rpt
	cp $(VIEWS)/work/models.rpt $@

# CONSTRAINTS
$(VIEW_MODES:%=$(VIEWS)/rtu_top_%.sdc): $(VIEWS)/rtu_top_%.sdc: $(TOP)/final.odb $(VIEWS)/rtu_top_SS.spef \
	$(TOP_VIEWS)/rtu_tile_SS.lib $(TOP_SDC) flow/mode_sdc.tcl
	$(call view_run,mode_sdc,sdc_$*,BUILD=$(TOP) SDC=$(TOP_SDC) VIEW_MODE=$* \
	VIEW_SPEF=$(VIEWS)/rtu_top_SS.spef VIEW_SDC=$(VIEWS)/work/rtu_top_$*.sdc)
	grep -q "^create_clock .*-name clk" $(VIEWS)/work/rtu_top_$*.sdc \
	|| { echo "FAIL views: the $* constraints define no clk"; exit 1; }
	cp $(VIEWS)/work/rtu_top_$*.sdc $@

# LANE STAGES
# The stage check's own report of the routed tile, headed by the database that it timed.
$(VIEWS)/lane_stages.rpt: $(TILE)/final.odb checks/stages.tcl $(TILE_SDC)
	$(MAKE) --no-print-directory check-stages-tile CHECK_STAGE=final
	mkdir -p $(VIEWS)
	{ echo "run $(VIEW_RUN), database $(TILE)/final.odb written $$(date -u -r $(TILE)/final.odb '+%Y-%m-%d %H:%M UTC')," \
	"sha256 $$(sha256sum $(TILE)/final.odb | cut -c1-16)"; cat $(CHECKS)/rtu_tile/stages.rpt; } > $@
