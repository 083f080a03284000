export PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/..)

export DESIGN_NAME = jambolan_mcc
export DESIGN_NICKNAME = jambolan_mcc
export PLATFORM = asap7

# SOURCES
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(shell grep -v '^\s*\(#\|//\|$$\)' $(PROJECT_DIR)/rtl.f))
export SYNTH_HDL_FRONTEND = slang
LANES ?= 3
export VERILOG_TOP_PARAMS = LANES $(LANES)
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 938

# BANKS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# SYNTHESIS
# Map at the slow corner, LVT first for the flops, with SLVT where the clock needs it.
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
# Kept module names let the floorplan find each unit by query.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
# The stock full and half adder cells make slow carry chains at this clock, so ABC maps the arithmetic.
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
# The sequencer's schedule table is a 128 x 98 constant ROM, which maps to gates.
export SYNTH_MEMORY_MAX_BITS = 16384
