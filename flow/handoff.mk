# Tessellator hand-off views

HANDOFF = $(BUILD)/handoff
# Commit whose flow built the final database; name it when the database is older than the checkout.
DATABASE_COMMIT ?= $(shell git rev-parse --short HEAD)

# Speed grades
# One database serves both grades. Each grade is named by its sign-off configuration, whose mode tables
# give core_clk's func period, and its Liberty and SDC files carry that name.
GRADES = tessellator tessellator_1g2
grade_period = $(shell python3 scripts/grade_period.py $(1))
GRADE_VIEWS = $(foreach grade,$(GRADES),$(grade)_slow.lib $(grade)_fast.lib $(grade)_func.sdc $(grade)_shift.sdc)
HANDOFF_VIEWS = tessellator.gds tessellator.lef tessellator.v tessellator_pg.v \
	tessellator_slow.spef tessellator_fast.spef $(GRADE_VIEWS) latency.rpt fanout.rpt
GRADE_MODEL_REPORTS = $(foreach grade,$(GRADES),$(foreach corner,slow fast,$(BUILD)/reports/handoff_model_$(grade)_$(corner).rpt))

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

# Parasitics, one session a corner
$(STAMPS)/parasitics: $(SETUP) flow/handoff.tcl
$(STAMPS)/parasitics: settings = PARASITICS=$(PARASITICS)
$(HANDOFF)/tessellator_%.spef: $(BUILD)/6_final.odb $(STAMPS)/parasitics
	@mkdir -p $(BUILD)/logs
	HANDOFF_CORNER=$* PARASITICS=$(PARASITICS) $(OPENROAD) flow/handoff.tcl 2>&1 | tee $(BUILD)/logs/handoff_$*_spef.log

# Timing model of each grade at each corner, the stem being the grade
GRADE_SETTINGS = $(foreach grade,$(GRADES),$(grade) $(call grade_period,$(grade)))
$(STAMPS)/handoff: $(SETUP) $(SDC) flow/handoff.tcl
$(STAMPS)/handoff: settings = $(GRADE_SETTINGS)
timing_model = HANDOFF_CORNER=$(1) HANDOFF_GRADE=$* CORE_PERIOD_PS=$(call grade_period,$*) SIGNOFF_MODE=func \
	$(OPENROAD) flow/handoff.tcl 2>&1 | tee $(BUILD)/logs/handoff_$*_$(1).log
$(HANDOFF)/%_slow.lib $(BUILD)/reports/handoff_model_%_slow.rpt: $(BUILD)/6_final.odb $(HANDOFF)/tessellator_slow.spef \
		$(STAMPS)/handoff
	$(call timing_model,slow)

$(HANDOFF)/%_fast.lib $(BUILD)/reports/handoff_model_%_fast.rpt: $(BUILD)/6_final.odb $(HANDOFF)/tessellator_fast.spef \
		$(STAMPS)/handoff
	$(call timing_model,fast)

# Constraints of each grade per mode
$(STAMPS)/handoff_sdc: $(SETUP) $(SDC) flow/handoff_sdc.tcl
$(STAMPS)/handoff_sdc: settings = $(GRADE_SETTINGS)
handoff_sdc = HANDOFF_GRADE=$* CORE_PERIOD_PS=$(call grade_period,$*) SIGNOFF_MODE=$(1) $(OPENROAD) flow/handoff_sdc.tcl \
	2>&1 | tee $(BUILD)/logs/handoff_$*_$(1)_sdc.log
$(HANDOFF)/%_func.sdc: $(BUILD)/6_final.odb $(HANDOFF)/tessellator_slow.spef $(HANDOFF)/tessellator_fast.spef \
		$(STAMPS)/handoff_sdc
	$(call handoff_sdc,func)

$(HANDOFF)/%_shift.sdc: $(BUILD)/6_final.odb $(HANDOFF)/tessellator_slow.spef $(HANDOFF)/tessellator_fast.spef \
		$(STAMPS)/handoff_sdc
	$(call handoff_sdc,shift)

# Clock latency at each corner, then the latency report
# The insertion delay is the same in both grades, so the report is timed at the flow's period.
$(STAMPS)/handoff_latency: $(SETUP) $(SDC) scripts/report_handoff.tcl
$(STAMPS)/handoff_latency: settings = period $(CORE_PERIOD_PS)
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

# Read every view back, each grade's against its own sign-off run
SIGNOFF_OUT ?= build/signoff
check-handoff: check-handoff-views

check-handoff-views: $(HANDOFF)/manifest.txt $(GRADE_MODEL_REPORTS)
	SIGNOFF_OUT=$(SIGNOFF_OUT) scripts/check_handoff.sh $(HANDOFF) 2>&1 | tee $(BUILD)/logs/check_handoff.log

# Committed copies of the views that sign-off compares with a fresh build
COMMITTED_VIEWS = tessellator.lef $(GRADE_VIEWS)
views: $(HANDOFF)/manifest.txt
	@mkdir -p views
	cp $(addprefix $(HANDOFF)/,$(COMMITTED_VIEWS)) views/

# Integration tables from the views, the latency reports and both grades' sign-off reports
SIGNOFF_REPORTS = $(foreach grade,$(GRADES),$(SIGNOFF_OUT)/$(grade)/report.json)
integration-tables: $(HANDOFF)/tessellator.lef $(HANDOFF)/tessellator.v $(BUILD)/reports/handoff_latency_slow.rpt \
		$(BUILD)/reports/handoff_latency_fast.rpt signoff/tessellator.toml $(SIGNOFF_REPORTS) scripts/integration_tables.py
	@test -n "$(RUN)" || { echo "name the run that built the database: RUN=..."; exit 1; }
	python3 scripts/integration_tables.py --run $(RUN) --lef $(HANDOFF)/tessellator.lef \
		--netlist $(HANDOFF)/tessellator.v --slow $(BUILD)/reports/handoff_latency_slow.rpt \
		--fast $(BUILD)/reports/handoff_latency_fast.rpt --configuration signoff/tessellator.toml \
		$(foreach grade,$(GRADES),--signoff $(grade)=$(SIGNOFF_OUT)/$(grade)/report.json) --out doc/integration
