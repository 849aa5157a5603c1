# Tessellator build

NUM_CORES ?= 4
# Placement and routing depend on the thread count, so each stage runs at a fixed one, whatever NUM_CORES
# gives. NUM_CORES sets only synthesis and the sign-off run's parallel jobs.
STAGE_THREADS = 8
ROUTE_THREADS = 14
FLOW_HOME ?= /opt/orfs/flow
DESIGN_JSON ?= design.json
BUILD ?= build/tessellator
SIGNOFF_MODE ?= func
# One database serves both speed grades, so the flow closes core_clk at the faster grade's 833 ps
# (1.2 GHz); the constraints read the period from CORE_PERIOD_PS.
CORE_PERIOD_PS ?= 833
export FLOW_HOME DESIGN_JSON BUILD NUM_CORES SIGNOFF_MODE CORE_PERIOD_PS

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

# The platform sets DONT_USE_CELLS itself, so the flop without a scan twin is barred from here.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
	WORK_HOME=$(BUILD) RESULTS_DIR=$(BUILD) LOG_DIR=$(BUILD)/logs REPORTS_DIR=$(BUILD)/reports \
	OBJECTS_DIR=$(BUILD)/objects 'DONT_USE_CELLS=$(DONT_USE)'
THREADS = $(STAGE_THREADS)
OPENROAD = openroad -no_init -threads $(THREADS) -exit

RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")
SETUP = flow/setup.tcl
SDC = constraints/tessellator.sdc

.PHONY: synth floorplan place cts grt route eco ci-flow check-floorplan clean ci check-scan check-xcheck-netlist signoff \
	signoff-inputs spares picture \
	FORCE

# Content stamps
# A checkout gives every file a new date, so each stage depends on a stamp of its inputs instead of the
# files. The stamp holds the hash and name of every input and the stage's settings, and is rewritten only
# when these change. A stage takes the rule $(STAMPS)/NAME: INPUTS, with $(STAMPS)/NAME: settings = ...
# where a variable changes its result, and depends on $(STAMPS)/NAME and on the earlier stage's database.
# The update runs in $(shell), so that make -n updates the stamps too and lists only the stages to run.
STAMPS = $(BUILD)/stamps
$(STAMPS)/%: FORCE
	+$(shell mkdir -p $(@D) && { echo 'settings: $(settings)'; sha256sum $(sort $(filter-out FORCE,$^)); } > $@.new \
		&& if cmp -s $@.new $@; then rm $@.new; \
		elif [ -f $@ ]; then echo "stamp: $* changed:" $$(diff $@ $@.new | sed -n 's/^> \(settings\):.*/\1/p; s/^> [0-9a-f]*  //p') >&2; mv $@.new $@; \
		else echo "stamp: $* is new" >&2; mv $@.new $@; fi)

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
place: $(BUILD)/3_place.odb
cts: $(BUILD)/4_cts.odb

# Synthesis
$(STAMPS)/synth: $(DESIGN_JSON) $(RTL) flow/config.mk $(SDC)
$(STAMPS)/synth: settings = $(DONT_USE) threads $(STAGE_THREADS) period $(CORE_PERIOD_PS)
$(BUILD)/1_synth.v: $(STAMPS)/synth
	rm -f $(BUILD)/1_* $(BUILD)/clock_period.txt
	$(ORFS) NUM_CORES=$(STAGE_THREADS) $(BUILD)/1_2_yosys.v
	cp $(BUILD)/1_2_yosys.v $@

# Floorplan and power grid
$(STAMPS)/floorplan: $(SETUP) flow/floorplan.tcl
$(STAMPS)/floorplan: settings = threads $(STAGE_THREADS) period $(CORE_PERIOD_PS)
$(BUILD)/2_1_floorplan.odb: $(BUILD)/1_synth.v $(STAMPS)/floorplan
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(BUILD)/logs/2_1_floorplan.log

$(STAMPS)/pdn: $(SETUP) flow/pdn.tcl
$(STAMPS)/pdn: settings = threads $(STAGE_THREADS) period $(CORE_PERIOD_PS)
$(BUILD)/2_floorplan.odb: $(BUILD)/2_1_floorplan.odb $(STAMPS)/pdn
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(BUILD)/logs/2_2_pdn.log

# Placement
$(STAMPS)/global: $(SETUP) $(SDC) flow/place.tcl flow/scan.tcl
$(STAMPS)/global: settings = threads $(STAGE_THREADS) period $(CORE_PERIOD_PS)
$(BUILD)/3_1_global.odb: $(BUILD)/2_floorplan.odb $(STAMPS)/global
	PLACE_STEP=global $(OPENROAD) flow/place.tcl 2>&1 | tee $(BUILD)/logs/3_1_global.log

$(STAMPS)/detail: $(SETUP) $(SDC) flow/place.tcl
$(STAMPS)/detail: settings = threads $(STAGE_THREADS) period $(CORE_PERIOD_PS)
$(BUILD)/3_place.odb: $(BUILD)/3_1_global.odb $(STAMPS)/detail
	PLACE_STEP=detail $(OPENROAD) flow/place.tcl 2>&1 | tee $(BUILD)/logs/3_2_detail.log

# Clock tree
$(STAMPS)/cts: $(SETUP) $(SDC) flow/cts.tcl flow/scan.tcl flow/hold.tcl
$(STAMPS)/cts: settings = threads $(STAGE_THREADS) period $(CORE_PERIOD_PS)
$(BUILD)/4_cts.odb: $(BUILD)/3_place.odb $(STAMPS)/cts
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(BUILD)/logs/4_cts.log

# Checks
PLACED ?= $(BUILD)/3_place.odb
check-floorplan: $(PLACED) $(BUILD)/2_floorplan.odb
	PLACED=$(PLACED) $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/logs/check_floorplan.log

# Global placement holds the constraint checks. Cells sit on rows only once legalized, so the floorplan
# check runs on the detailed placement.
ci-flow: $(BUILD)/3_place.odb check-floorplan

clean:
	rm -rf $(BUILD)

# Test command: model check, sign-off function checks, flow through placement and both grades' early runs
ci:
	scripts/ci.sh

# Global route
$(STAMPS)/grt: $(SETUP) $(SDC) flow/route.tcl flow/hold.tcl
$(STAMPS)/grt: settings = threads $(STAGE_THREADS) period $(CORE_PERIOD_PS)
$(BUILD)/5_1_grt.odb: $(BUILD)/4_cts.odb $(STAMPS)/grt
	@mkdir -p $(BUILD)/reports
	$(OPENROAD) flow/route.tcl 2>&1 | tee $(BUILD)/logs/5_1_grt.log

grt: $(BUILD)/5_1_grt.odb

# Detailed route
$(STAMPS)/route: $(SETUP) $(SDC) flow/detail_route.tcl
$(STAMPS)/route: settings = threads $(ROUTE_THREADS) period $(CORE_PERIOD_PS)
$(BUILD)/5_2_route.odb: private THREADS = $(ROUTE_THREADS)
$(BUILD)/5_2_route.odb: $(BUILD)/5_1_grt.odb $(STAMPS)/route
	$(OPENROAD) flow/detail_route.tcl 2>&1 | tee $(BUILD)/logs/5_2_route.log

route: $(BUILD)/5_2_route.odb

# Fill, GDS and hand-off views
include flow/final.mk
include flow/handoff.mk

# Scan shift through every chain
SCAN_DB ?= $(BUILD)/6_final.odb
check-scan: $(SCAN_DB)
	scripts/scan_shift.sh $(SCAN_DB)

# Whole sign-off: the flow to GDS once, then every sign-off group of both speed grades' configurations
# and the project's own checks. The timing ECO runs in a make call of its own, so that the final stage
# sees its result.
signoff:
	$(MAKE) --no-print-directory eco
	$(MAKE) --no-print-directory -j 4 signoff-inputs
	SIGNOFF_OUT=$(SIGNOFF_OUT) scripts/signoff.sh

signoff-inputs: $(BUILD)/6_final.gds $(BUILD)/3_place.odb $(HANDOFF)/manifest.txt

# Four-state reset check on the netlist
XCHECK_DB ?= $(BUILD)/6_final.odb
check-xcheck-netlist: $(XCHECK_DB)
	scripts/xcheck.sh --netlist $(XCHECK_DB)

# Timing ECO on the routed database
# 5_3_eco.txt says whether the ECO changed anything, and the final stage reads it when make starts.
# ECO_ROUTE=0 keeps every wire and allows threshold swaps only.
ECO_ROUTE ?= 1
export ECO_ROUTE
$(STAMPS)/eco: $(SETUP) $(SDC) flow/eco.tcl flow/eco_timing.tcl scripts/eco_route.py scripts/eco_route.tcl
$(STAMPS)/eco: settings = threads $(STAGE_THREADS) period $(CORE_PERIOD_PS) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_ROUTE=$(ECO_ROUTE)
$(BUILD)/5_3_eco.txt: $(BUILD)/5_2_route.odb $(STAMPS)/eco
	$(OPENROAD) flow/eco.tcl 2>&1 | tee $(BUILD)/logs/5_3_eco.log
$(BUILD)/5_3_eco.odb: $(BUILD)/5_3_eco.txt ;

eco: $(BUILD)/5_3_eco.txt

# Spare gates near the ports, for the next metal-only change
SPARES_DB ?= $(BUILD)/6_final.odb
spares: $(SPARES_DB)
	DB=$(SPARES_DB) openroad -python -no_init scripts/report_spares.py | tee $(BUILD)/reports/spares.txt

# Layout picture by unit, for the README and the run record
PICTURE ?= runs/release-2.0/layout.png
picture: $(BUILD)/6_final.odb
	DB=$< CSV=$(BUILD)/reports/instances.csv openroad -no_init -exit scripts/dump_instances.tcl
	CSV=$(BUILD)/reports/instances.csv IMAGE=$(PICTURE) $(PYTHON_EXE) scripts/layout_picture.py
