# FOUR-STATE RESET CHECK

XCHECK ?= build/xcheck

# The run that never asserts rst_n must fail on unknown outputs, or the check itself is broken
xcheck:
	tools/reset_xcheck --out $(XCHECK)/reset
	@tools/reset_xcheck --out $(XCHECK)/no_reset --reset-edges 0 > $(XCHECK)/no_reset.log; \
	code=$$?; \
	if [ $$code -ne 1 ] || ! grep -q '^unknown ' $(XCHECK)/no_reset/run.log; then \
	  cat $(XCHECK)/no_reset.log; \
	  echo "xcheck: the run without a reset gave exit $$code, not a failure on unknown outputs"; \
	  exit 1; \
	fi; \
	echo "xcheck: the run without a reset fails as it must: $$(grep -m 1 '^unknown ' $(XCHECK)/no_reset/run.log)"

.PHONY: xcheck
