# ECO 1 on release 1.2's routed database

# Release 1.2's database stays in build/tessellator. The ECO builds in a folder of its own, from a patched
# copy of the RTL and bench, and runs the flow's final, stream and hand-off stages there.
ECO1_BUILD ?= build/tessellator_eco1
ECO1_START ?= build/tessellator/6_final.odb
ECO1_DESIGN = $(ECO1_BUILD)/src/design.json
export ECO1_BUILD ECO1_START

.PHONY: eco1 eco1-stages eco1-picture eco1-views eco1-check-handoff

# Copy and patch the sources, then run the ECO's stages with its own build folder
eco1: $(ECO1_START) $(dir $(ECO1_START))3_place.odb
	python3 scripts/eco_copy.py eco/eco1 $(ECO1_BUILD)/src
	$(MAKE) --no-print-directory BUILD=$(ECO1_BUILD) DESIGN_JSON=$(ECO1_DESIGN) ROUTED=$(ECO1_BUILD)/5_eco.odb \
		PLACED_DB=$(dir $(ECO1_START))3_place.odb eco1-stages

eco1-stages: $(BUILD)/1_synth.v $(BUILD)/6_final.gds $(HANDOFF)/manifest.txt \
	$(BUILD)/reports/handoff_model_slow.rpt $(BUILD)/reports/handoff_model_fast.rpt

# Rewire and route on the start database
# The router works on a copy in which the two nets are the only signal nets. The stamp hashes the start
# database, so a rebuilt release database with equal content leaves the ECO as it is.
ECO1_SCRIPTS = eco/eco1/eco.py eco/eco1/route.tcl eco/eco1/timing.tcl
$(STAMPS)/eco1: $(SETUP) $(SDC) $(ECO1_SCRIPTS) $(ECO1_START)
$(STAMPS)/eco1: settings = threads $(STAGE_THREADS)
$(BUILD)/5_eco.odb: $(STAMPS)/eco1
	@mkdir -p $(BUILD)/logs $(BUILD)/objects $(BUILD)/reports
	rm -f $@
	ECO_START=$(ECO1_START) openroad -python -no_init -threads $(THREADS) eco/eco1/eco.py prepare 2>&1 \
		| tee $(BUILD)/logs/5_eco_prepare.log
	$(OPENROAD) eco/eco1/route.tcl 2>&1 | tee $(BUILD)/logs/5_eco_route.log
	ECO_START=$(ECO1_START) openroad -python -no_init -threads $(THREADS) eco/eco1/eco.py splice 2>&1 \
		| tee $(BUILD)/logs/5_eco_splice.log
	$(OPENROAD) eco/eco1/timing.tcl 2>&1 | tee $(BUILD)/logs/5_eco_timing.log

# Layout picture of the two nets before and after, for the run record
ECO1_PICTURE ?= runs/release-1.3/eco1-nets.png
eco1-picture: $(ECO1_BUILD)/6_final.odb
	START=$(ECO1_START) DB=$(ECO1_BUILD)/6_final.odb CSV=$(ECO1_BUILD)/reports/eco1_nets.csv \
		openroad -python -no_init eco/eco1/dump_nets.py
	CSV=$(ECO1_BUILD)/reports/eco1_nets.csv IMAGE=$(ECO1_PICTURE) $(PYTHON_EXE) eco/eco1/picture.py

# Committed views of release 1.3, and their read-back
eco1-views: eco1
	@mkdir -p views/eco1
	cp $(addprefix $(ECO1_BUILD)/handoff/,$(COMMITTED_VIEWS)) views/eco1/

eco1-check-handoff: eco1
	$(MAKE) --no-print-directory BUILD=$(ECO1_BUILD) DESIGN_JSON=$(ECO1_DESIGN) ROUTED=$(ECO1_BUILD)/5_eco.odb \
		PLACED_DB=$(dir $(ECO1_START))3_place.odb check-handoff-views
