# Tessellator flow settings

export DESIGN_NAME = tessellator
export DESIGN_NICKNAME = tessellator
export PLATFORM = asap7

# Sources
DESIGN_JSON ?= design.json
design_key = $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)')).get('$(1)') or []))")
export VERILOG_FILES = $(call design_key,files)
export VERILOG_INCLUDE_DIRS = $(call design_key,inc)
export SDC_FILE = constraints/tessellator.sdc
export SYNTH_HDL_FRONTEND = slang

# Macros
MACROS = fakeram7_128x64 fakeram_256x128 fakeram7_256x32
export ADDITIONAL_LEFS = $(foreach m,$(MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# Synthesis
# Map at the slow corner. The first Vt gives the flops and clock buffers.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
# The constraints set the period by mode and grade, which the flow's own reader can't follow, so ABC gets
# the faster grade's period here (the Makefile exports CORE_PERIOD_PS).
export ABC_CLOCK_PERIOD_IN_PS = $(CORE_PERIOD_PS)
# ABC maps once, with its delay script, after the generic pass without ABC.
export ABC_AREA = 0
export SYNTH_ARGS = -noabc
# The stock full- and half-adder map gives slow carry chains at this clock.
export ADDER_MAP_FILE =
