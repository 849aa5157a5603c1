# ECO 2 on release 1.3's routed database

# Release 1.3's database stays in build/tessellator_eco1. ECO 2 builds in a folder of its own, from a copy
# of the RTL and bench with ECO 1's patches and then its own, and runs the flow's final, stream and
# hand-off stages there.
ECO2_BUILD ?= build/tessellator_eco2
ECO2_START ?= $(ECO1_BUILD)/6_final.odb
ECO2_DESIGN = $(ECO2_BUILD)/src/design.json
export ECO2_BUILD ECO2_START

.PHONY: eco2 eco2-stages eco2-before eco2-spares eco2-picture eco2-views eco2-check-handoff

# Copy and patch the sources, then run the ECO's stages with its own build folder
# ECO 1's database comes first, from a make call of its own.
eco2: eco1
	python3 scripts/eco_copy.py eco/eco1 eco/eco2 $(ECO2_BUILD)/src
	$(MAKE) --no-print-directory BUILD=$(ECO2_BUILD) DESIGN_JSON=$(ECO2_DESIGN) ROUTED=$(ECO2_BUILD)/5_eco2.odb \
		PLACED_DB=$(dir $(ECO1_START))3_place.odb eco2-stages

eco2-stages: $(BUILD)/1_synth.v $(BUILD)/6_final.gds $(HANDOFF)/manifest.txt \
	$(BUILD)/reports/handoff_model_slow.rpt $(BUILD)/reports/handoff_model_fast.rpt

# Gate the ready ports with placed spares and route the changed nets
# The router works on a copy in which the changed nets are the only signal nets. The stamp hashes the
# start database, so a rebuilt release 1.3 database with equal content leaves the ECO as it is.
ECO2_SCRIPTS = eco/eco2/eco.py eco/eco2/timing.tcl scripts/eco_route.py scripts/eco_route.tcl
ECO2_SCRATCH = $(BUILD)/objects/5_eco_route
$(STAMPS)/eco2: $(SETUP) $(SDC) $(ECO2_SCRIPTS) $(ECO2_START)
$(STAMPS)/eco2: settings = threads $(STAGE_THREADS)
$(BUILD)/5_eco2.odb: $(STAMPS)/eco2
	@mkdir -p $(BUILD)/logs $(BUILD)/objects $(BUILD)/reports
	rm -f $@
	ECO_START=$(ECO2_START) openroad -python -no_init -threads $(THREADS) eco/eco2/eco.py rewire 2>&1 \
		| tee $(BUILD)/logs/5_eco_rewire.log
	openroad -python -no_init -threads $(THREADS) scripts/eco_route.py prepare $(BUILD)/objects/5_eco_rewired.odb \
		$(BUILD)/objects/5_eco_nets.txt $(ECO2_SCRATCH) 2>&1 | tee $(BUILD)/logs/5_eco_prepare.log
	ECO_SCRATCH=$(ECO2_SCRATCH) $(OPENROAD) scripts/eco_route.tcl 2>&1 | tee $(BUILD)/logs/5_eco_route.log
	openroad -python -no_init -threads $(THREADS) scripts/eco_route.py splice $(BUILD)/objects/5_eco_rewired.odb \
		$(BUILD)/objects/5_eco_nets.txt $(ECO2_SCRATCH) $@ 2>&1 | tee $(BUILD)/logs/5_eco_splice.log
	ECO_START=$(ECO2_START) openroad -python -no_init eco/eco2/eco.py check 2>&1 | tee $(BUILD)/logs/5_eco_check.log
	for mode in func shift; do \
		ECO_DB=$@ ECO_NETS=$(BUILD)/objects/5_eco_nets.txt SIGNOFF_MODE=$$mode $(OPENROAD) eco/eco2/timing.tcl 2>&1 \
			| tee $(BUILD)/logs/5_eco_timing_$$mode.log || exit 1; \
	done

# Ready port timing of release 1.3, for the record
eco2-before: $(ECO2_START)
	@mkdir -p $(ECO2_BUILD)/logs $(ECO2_BUILD)/objects
	for mode in func shift; do \
		BUILD=$(ECO2_BUILD) ECO_DB=$(ECO2_START) SIGNOFF_MODE=$$mode $(OPENROAD) eco/eco2/timing.tcl 2>&1 \
			| tee $(ECO2_BUILD)/logs/5_eco_before_$$mode.log || exit 1; \
	done

# Layout pictures of the changed nets and the spares, for the run record
ECO2_PICTURES ?= runs/release-1.4
eco2-picture: $(ECO2_BUILD)/6_final.odb
	START=$(ECO2_START) DB=$(ECO2_BUILD)/6_final.odb NETS=$(ECO2_BUILD)/objects/5_eco_nets.txt \
		CSV=$(ECO2_BUILD)/reports/eco2_nets.csv openroad -python -no_init eco/eco2/dump_nets.py
	@mkdir -p $(ECO2_PICTURES)
	CSV=$(ECO2_BUILD)/reports/eco2_nets.csv IMAGES=$(ECO2_PICTURES) $(PYTHON_EXE) eco/eco2/picture.py

# Spare gates left near the two ports
eco2-spares: $(ECO2_BUILD)/6_final.odb
	DB=$< openroad -python -no_init eco/eco2/spares.py

# Committed views of release 1.4, and their read-back
eco2-views: eco2
	@mkdir -p views/eco2
	cp $(addprefix $(ECO2_BUILD)/handoff/,$(COMMITTED_VIEWS)) views/eco2/

eco2-check-handoff: eco2
	$(MAKE) --no-print-directory BUILD=$(ECO2_BUILD) DESIGN_JSON=$(ECO2_DESIGN) ROUTED=$(ECO2_BUILD)/5_eco2.odb \
		PLACED_DB=$(dir $(ECO1_START))3_place.odb check-handoff-views
