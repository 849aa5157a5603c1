# Tessellator final stage

KIT = $(abspath $(FLOW_HOME)/platforms/asap7)
KIT_MACROS = fakeram7_128x64 fakeram_256x128 fakeram7_256x32
STREAM_LEFS = $(KIT)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,$(KIT_MACROS),$(KIT)/lef/$(macro).lef)
STREAM_GDS = $(foreach vt,L R SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
# Extracted parasitics, or placement estimates for an unrouted stand-in
PARASITICS ?= extracted

.PHONY: final gds

final: $(BUILD)/6_final.odb
gds: $(BUILD)/6_final.gds

# Fill, final database and report
# The timing ECO writes in 5_3_eco.txt whether it changed the routed database. The final stage takes the
# ECO's database if it did and the detailed route otherwise, also when the ECO has not run. The choice is
# made when make reads this file, so run the ECO in a make call of its own ahead of the final stage.
ECO_RESULT = $(BUILD)/5_3_eco.txt
ROUTED ?= $(if $(filter changed:,$(shell cat $(ECO_RESULT) 2>/dev/null)),$(BUILD)/5_3_eco.odb,$(BUILD)/5_2_route.odb)
$(STAMPS)/final: $(SETUP) $(SDC) flow/final.tcl
$(STAMPS)/final: settings = threads $(STAGE_THREADS) ROUTED=$(ROUTED) PARASITICS=$(PARASITICS)
$(BUILD)/6_final.odb: $(ROUTED) $(STAMPS)/final
	@mkdir -p $(BUILD)/logs
	ROUTED=$(ROUTED) PARASITICS=$(PARASITICS) $(OPENROAD) flow/final.tcl 2>&1 | tee $(BUILD)/logs/6_final.log

$(BUILD)/6_final.def $(BUILD)/6_final.v $(BUILD)/6_final_pg.v: $(BUILD)/6_final.odb ;

# Layout
# The stream reads its LEFs by absolute path. The platform's .lyt counts them from the DEF's folder,
# and a via whose LEF is not found is dropped with only a warning.
$(BUILD)/objects/klayout.lyt: $(KIT)/KLayout/asap7.lyt
	@mkdir -p $(dir $@)
	sed 's|<lef-files>.*</lef-files>|$(foreach lef,$(STREAM_LEFS),<lef-files>$(lef)</lef-files>)|' $< > $@

# The kit ships no layout for the SRAMs, so their cells stay empty in the stream.
$(STAMPS)/gds: flow/check_gds.py
$(BUILD)/6_final.gds: $(BUILD)/6_final.def $(BUILD)/objects/klayout.lyt $(STAMPS)/gds
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=tessellator -rd in_def=$(BUILD)/6_final.def \
		-rd in_files="$(STREAM_GDS)" -rd seal_file= -rd layer_map= -rd out_file=$@ \
		-rd tech_file=$(BUILD)/objects/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(BUILD)/logs/6_gds.log
	klayout -zz -rd gds=$@ -rd def_file=$(BUILD)/6_final.def -rd top=tessellator \
		-rd tech_file=$(BUILD)/objects/klayout.lyt -r flow/check_gds.py 2>&1 | tee $(BUILD)/logs/6_gds_check.log
