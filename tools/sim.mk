# SIMULATION
FLOW_HOME ?= /opt/orfs/flow
SIM_THREADS ?= 4
SIMULATE_RTL = poppy sim --threads $(SIM_THREADS)

# FOUR-STATE RESET CHECK
# The sources are the design's own list. RESET_X_SOURCES points the check at another copy of rtl/.
RESET_X = build/checks/reset_x
RESET_X_SOURCES ?= rtl
RESET_X_RTL = $(patsubst rtl/%,$(RESET_X_SOURCES)/%,$(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))"))

.PHONY: check-reset-x

check-reset-x:
	mkdir -p $(RESET_X)
	FLOW_HOME=$(FLOW_HOME) sh tb/sim_models.sh $(RESET_X)/models
	$(SIMULATE_RTL) $(RESET_X)/models/*.v tb/models/*.sv $(RESET_X_RTL) checks/rtu_reset_x_tb.sv --top rtu_reset_x_tb \
	> $(RESET_X)/sim.log 2>&1 || { grep -v "no time unit" $(RESET_X)/sim.log | tail -n 20; exit 1; }
	grep "^RESET X PASS" $(RESET_X)/sim.log
