RTL_FILES ?= $(shell cat rtl.f)
CELL_MODELS := tb/models/ICGx1_ASAP7_75t_L.v tb/models/fakeram_256x64.v
ASAP7_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
LINT_DIR := build/lint

# The ICG model is a latch by design, scan_in is only connected when the chains are stitched, and the
# generated schedule package also exports sizes that only its checker reads.
$(LINT_DIR)/waivers.vlt: mk/rtl.mk
	mkdir -p $(LINT_DIR)
	printf '%s\n' '`verilator_config' \
	  'lint_off -rule LATCH -file "*tb/models/ICGx1_ASAP7_75t_L.v"' \
	  'lint_off -rule UNUSEDSIGNAL -file "*rtl/jambolan_mcc.sv" -match "*scan_in*"' \
	  'lint_off -rule UNUSEDPARAM -file "*rtl/mcc_schedule_pkg.sv"' > $@

# Synthesis drops assertions when it reads the RTL, so this read does the same.
lint: $(LINT_DIR)/waivers.vlt
	test -n "$(RTL_FILES)"
	verilator --lint-only -Wall -GLANES=$(LANES) --top-module jambolan_mcc \
	  $(LINT_DIR)/waivers.vlt $(RTL_FILES) $(CELL_MODELS)
	yosys -q -l $(LINT_DIR)/yosys.log -p " \
	  read_liberty -lib $(ASAP7_LIB)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib; \
	  read_liberty -lib $(ASAP7_LIB)/fakeram_256x64.lib; \
	  read_slang --ignore-assertions -G LANES=$(LANES) --top jambolan_mcc $(RTL_FILES); \
	  hierarchy -check -top jambolan_mcc; \
	  proc; \
	  check -assert"

.PHONY: lint
