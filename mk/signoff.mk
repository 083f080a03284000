# SIGN-OFF
# The whole layout from the sources, the signoff command on it, then the checks of our own that it
# does not make. The three parts read only the final database, so they run side by side, each with its
# own log. Every part runs even when another fails, and the target fails if any did.
SIGNOFF_OUT := build/signoff/jambolan_mcc
SIGNOFF_LOGS := build/signoff/logs
SIGNOFF_ARGS ?=
FINAL_DB := $(FLOW)/7_eco.odb

signoff: $(FLOW)/7_eco.gds
	@mkdir -p $(SIGNOFF_LOGS); \
	signoff run signoff/jambolan_mcc.toml -j 8 --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) > $(SIGNOFF_LOGS)/signoff.log 2>&1 & run=$$!; \
	$(MAKE) --no-print-directory signoff-own > $(SIGNOFF_LOGS)/own.log 2>&1 & own=$$!; \
	$(MAKE) --no-print-directory views check-views > $(SIGNOFF_LOGS)/views.log 2>&1 & views=$$!; \
	status=0; \
	for part in run:$$run own:$$own views:$$views; do \
	  if wait $${part#*:}; then echo "$${part%%:*}: passed"; else echo "$${part%%:*}: FAILED"; status=1; fi; \
	done; \
	grep -E '^(PASS|FAIL|OPEN|SIGNOFF)' $(SIGNOFF_LOGS)/signoff.log; \
	grep -E '^(ok|FAIL|XCHECK|regfile|clock tree|scan shift|SLVT)|bad input|limits missed|failed' $(SIGNOFF_LOGS)/own.log; \
	grep -E 'FAIL|rejected|passed|agree|model:' $(SIGNOFF_LOGS)/views.log | tail -20; \
	exit $$status

signoff-own: $(FLOW)/7_eco.gds
	@status=0; \
	$(MAKE) --no-print-directory xcheck || status=1; \
	$(MAKE) --no-print-directory -k own-checks CHECK_DB=$(FINAL_DB) REGFILE_SPEF=$(FLOW)/7_eco.spef CLOCK_SPEF=$(FLOW)/7_eco.spef || status=1; \
	FLOORPLAN_DB=$(FINAL_DB) $(OPENROAD) tools/check_floorplan.tcl || status=1; \
	exit $$status

.PHONY: signoff signoff-own
