# Tessellator hand-off views

HANDOFF = $(BUILD)/handoff
# Commit whose flow built the final database; name it when the database is older than the checkout.
DATABASE_COMMIT ?= $(shell git rev-parse --short HEAD)
HANDOFF_VIEWS = tessellator.gds tessellator.lef tessellator.v tessellator_pg.v \
	tessellator_slow.spef tessellator_fast.spef tessellator_slow.lib tessellator_fast.lib \
	tessellator_func.sdc tessellator_shift.sdc latency.rpt fanout.rpt

.PHONY: handoff check-handoff check-handoff-views views integration-tables

handoff: $(HANDOFF)/manifest.txt

# Layout and netlists as the final stage wrote them
$(HANDOFF)/tessellator.gds: $(BUILD)/6_final.gds
	@mkdir -p $(HANDOFF)
	cp -p $< $@

$(HANDOFF)/tessellator.v: $(BUILD)/6_final.v
	@mkdir -p $(HANDOFF)
	cp -p $< $@

$(HANDOFF)/tessellator_pg.v: $(BUILD)/6_final_pg.v
	@mkdir -p $(HANDOFF)
	cp -p $< $@

# Abstract
$(STAMPS)/abstract: $(SETUP) flow/abstract.tcl
$(HANDOFF)/tessellator.lef: $(BUILD)/6_final.odb $(STAMPS)/abstract
	@mkdir -p $(BUILD)/logs
	$(OPENROAD) flow/abstract.tcl 2>&1 | tee $(BUILD)/logs/handoff_lef.log

# Parasitics and timing model, one session a corner
$(STAMPS)/handoff: $(SETUP) $(SDC) flow/handoff.tcl
$(STAMPS)/handoff: settings = PARASITICS=$(PARASITICS)
$(HANDOFF)/tessellator_%.lib $(HANDOFF)/tessellator_%.spef $(BUILD)/reports/handoff_model_%.rpt: $(BUILD)/6_final.odb $(STAMPS)/handoff
	@mkdir -p $(BUILD)/logs
	HANDOFF_CORNER=$* SIGNOFF_MODE=func PARASITICS=$(PARASITICS) $(OPENROAD) flow/handoff.tcl 2>&1 \
		| tee $(BUILD)/logs/handoff_$*.log

# Constraints per mode
$(STAMPS)/handoff_sdc: $(SETUP) $(SDC) flow/handoff_sdc.tcl
$(HANDOFF)/tessellator_func.sdc $(HANDOFF)/tessellator_shift.sdc: $(HANDOFF)/tessellator_%.sdc: \
		$(BUILD)/6_final.odb $(HANDOFF)/tessellator_slow.spef $(HANDOFF)/tessellator_fast.spef $(STAMPS)/handoff_sdc
	SIGNOFF_MODE=$* $(OPENROAD) flow/handoff_sdc.tcl 2>&1 | tee $(BUILD)/logs/handoff_$*_sdc.log

# Clock latency at each corner, then the latency report
$(STAMPS)/handoff_latency: $(SETUP) $(SDC) scripts/report_handoff.tcl
$(BUILD)/reports/handoff_latency_%.rpt: $(BUILD)/6_final.odb $(HANDOFF)/tessellator_%.spef $(STAMPS)/handoff_latency
	CORNER=$* DB=$(BUILD)/6_final.odb SPEF=$(HANDOFF)/tessellator_$*.spef $(OPENROAD) scripts/report_handoff.tcl \
		2>&1 | tee $(BUILD)/logs/handoff_latency_$*.log

$(STAMPS)/latency_report: doc/specification.rst runs/signoff.csv scripts/handoff_reports.py
$(HANDOFF)/latency.rpt: $(BUILD)/reports/handoff_latency_slow.rpt $(BUILD)/reports/handoff_latency_fast.rpt \
		$(STAMPS)/latency_report
	python3 scripts/handoff_reports.py latency $@ doc/specification.rst runs/signoff.csv $(filter %.rpt,$^)

# Flop fanout after placement and after routing
# An ECO keeps its start's placement and names that start's placed database in PLACED_DB.
PLACED_DB ?= $(BUILD)/3_place.odb
$(STAMPS)/fanout: scripts/report_fanout.tcl
$(BUILD)/reports/flop_fanout_placement.rpt: $(PLACED_DB) $(STAMPS)/fanout
	DB=$< STAGE=placement REPORT=$@ $(OPENROAD) scripts/report_fanout.tcl

$(BUILD)/reports/flop_fanout_routing.rpt: $(BUILD)/6_final.odb $(STAMPS)/fanout
	DB=$< STAGE=routing REPORT=$@ $(OPENROAD) scripts/report_fanout.tcl

$(STAMPS)/fanout_report: scripts/handoff_reports.py
$(HANDOFF)/fanout.rpt: $(BUILD)/reports/flop_fanout_placement.rpt $(BUILD)/reports/flop_fanout_routing.rpt \
		$(STAMPS)/fanout_report
	python3 scripts/handoff_reports.py fanout $@ $(filter %.rpt,$^)

# Manifest
$(STAMPS)/manifest: scripts/handoff_manifest.py
$(HANDOFF)/manifest.txt: $(addprefix $(HANDOFF)/,$(HANDOFF_VIEWS)) $(BUILD)/6_final.odb $(STAMPS)/manifest
	python3 scripts/handoff_manifest.py write $(HANDOFF) $(BUILD)/6_final.odb $(DATABASE_COMMIT) $(HANDOFF_VIEWS)

# Read every view back
check-handoff: check-handoff-views

check-handoff-views: $(HANDOFF)/manifest.txt $(BUILD)/reports/handoff_model_slow.rpt $(BUILD)/reports/handoff_model_fast.rpt
	scripts/check_handoff.sh $(HANDOFF) 2>&1 | tee $(BUILD)/logs/check_handoff.log

# Committed copies of the views that sign-off compares with a fresh build
COMMITTED_VIEWS = tessellator.lef tessellator_slow.lib tessellator_fast.lib tessellator_func.sdc tessellator_shift.sdc
views: $(HANDOFF)/manifest.txt
	@mkdir -p views
	cp $(addprefix $(HANDOFF)/,$(COMMITTED_VIEWS)) views/

# Integration tables from the views, the latency reports and a sign-off report
SIGNOFF_REPORT ?= build/signoff/tessellator/report.json
integration-tables: $(HANDOFF)/tessellator.lef $(HANDOFF)/tessellator.v $(BUILD)/reports/handoff_latency_slow.rpt \
		$(BUILD)/reports/handoff_latency_fast.rpt signoff/tessellator.toml $(SIGNOFF_REPORT) scripts/integration_tables.py
	@test -n "$(RUN)" || { echo "name the run that built the database: RUN=..."; exit 1; }
	python3 scripts/integration_tables.py --run $(RUN) --lef $(HANDOFF)/tessellator.lef \
		--netlist $(HANDOFF)/tessellator.v --slow $(BUILD)/reports/handoff_latency_slow.rpt \
		--fast $(BUILD)/reports/handoff_latency_fast.rpt --configuration signoff/tessellator.toml \
		--signoff $(SIGNOFF_REPORT) --out doc/integration
