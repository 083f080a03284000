# OWN SIGN-OFF CHECKS
# Scan shift, SLVT share, register file slack and the clock tree, which signoff does not measure.
OWN := build/own
OWN_OPENROAD := openroad -exit -no_init -threads 2
CHECK_DB ?= build/flow/7_eco.odb
REGFILE_SDC ?= constraints/func.sdc
REGFILE_SPEF ?=

# A bad input must fail with the expected message, or the check itself is broken. It runs first, so
# that it is seen even when the real check then fails.
define expect_failure
	@mkdir -p $(OWN); \
	if $(2) > $(OWN)/$(1).log 2>&1; then \
	  tail -20 $(OWN)/$(1).log; \
	  echo "$(1): the bad input passed"; \
	  exit 1; \
	fi; \
	if ! grep -q '$(3)' $(OWN)/$(1).log; then \
	  tail -20 $(OWN)/$(1).log; \
	  echo "$(1): the bad input failed, but not with '$(3)'"; \
	  exit 1; \
	fi; \
	echo "$(1): the bad input fails as it must: $$(grep -m 1 '$(3)' $(OWN)/$(1).log)"
endef

# SCAN SHIFT
scan-shift:
	$(call expect_failure,scan-shift-bad,tools/scan_shift/run $(CHECK_DB) $(OWN)/scan_shift_bad tests/cases/scan_enable_tied_off.tcl,^mismatch  chain)
	tools/scan_shift/run $(CHECK_DB) $(OWN)/scan_shift

# SLVT SHARE
slvt-share:
	$(call expect_failure,slvt-share-bad,env SLVT_DB=$(CHECK_DB) SLVT_CASE=tests/cases/slvt_regfile_swapped.tcl $(OWN_OPENROAD) tools/slvt_share.tcl,SLVT share [0-9.]*% is over)
	SLVT_DB=$(CHECK_DB) $(OWN_OPENROAD) tools/slvt_share.tcl

# REGISTER FILE SLACK
regfile-slack:
	$(call expect_failure,regfile-slack-bad,env REGFILE_DB=$(CHECK_DB) REGFILE_SDC=tests/cases/regfile_no_group.sdc $(OWN_OPENROAD) tools/regfile_slack.tcl,path group regfile missing)
	REGFILE_DB=$(CHECK_DB) REGFILE_SDC=$(REGFILE_SDC) REGFILE_SPEF=$(REGFILE_SPEF) $(OWN_OPENROAD) tools/regfile_slack.tcl

# CLOCK TREE
# Insertion and skew across all registers and at the port registers, one corner a session.
CLOCK_SPEF ?=

clock-tree:
	$(call expect_failure,clock-tree-bad,env CLOCK_DB=$(CHECK_DB) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_CORNER=slow CLOCK_CASE=tests/cases/clock_late_register.tcl $(OWN_OPENROAD) tools/clock_tree.tcl,which the clock tree stage did not place)
	@status=0; \
	for corner in slow fast; do \
	  CLOCK_DB=$(CHECK_DB) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_CORNER=$$corner $(OWN_OPENROAD) tools/clock_tree.tcl || status=1; \
	done; \
	exit $$status

own-checks: scan-shift slvt-share regfile-slack clock-tree

# POWER BREAKDOWN
# Reads signoff's power report, so it runs after make signoff and stays out of own-checks, which make
# signoff starts beside the signoff command. The bad case is laid out as a signoff folder in build/own,
# since every folder in tests/cases is taken for a testbench case.
POWER_FOLDER ?= build/signoff/jambolan_mcc
POWER_CASE := $(OWN)/power_breakdown_bad_line

power-breakdown:
	@mkdir -p $(POWER_CASE)/power $(POWER_CASE)/activity
	@cp tests/cases/power_breakdown_bad_line.tsv $(POWER_CASE)/power/instances.tsv
	@cp tests/cases/power_breakdown_bad_line.json $(POWER_CASE)/report.json
	@cp tests/cases/power_breakdown_bad_line.tcl $(POWER_CASE)/activity/activity.tcl
	$(call expect_failure,power-breakdown-bad,tools/power_breakdown.py $(POWER_CASE),instances.tsv:[0-9]*: 4 fields)
	@rm -f $(OWN)/power_breakdown.rst
	tools/power_breakdown.py $(POWER_FOLDER) --output $(OWN)/power_breakdown.rst

.PHONY: scan-shift slvt-share regfile-slack clock-tree own-checks power-breakdown
