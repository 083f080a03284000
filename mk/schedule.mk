SCHEDULE_PYTHON ?= python3
SCHEDULE_TOOLS := tools/schedule
SCHEDULE_PACKAGE := rtl/mcc_schedule_pkg.sv
SCHEDULE_BUILD := build/schedule
SCHEDULE_CASES := $(sort $(wildcard tests/cases/schedule_*.sv))

schedule:
	$(SCHEDULE_PYTHON) -B $(SCHEDULE_TOOLS)/generate.py --output $(SCHEDULE_PACKAGE)
	$(SCHEDULE_PYTHON) -B $(SCHEDULE_TOOLS)/check.py $(SCHEDULE_PACKAGE)

# The committed package must pass, match a fresh generation, and every
# corrupted case must be rejected with the fault named on its first line.
check-schedule:
	mkdir -p $(SCHEDULE_BUILD)
	$(SCHEDULE_PYTHON) -B $(SCHEDULE_TOOLS)/check.py $(SCHEDULE_PACKAGE)
	$(SCHEDULE_PYTHON) -B $(SCHEDULE_TOOLS)/generate.py --quiet --output $(SCHEDULE_BUILD)/mcc_schedule_pkg.sv
	@cmp -s $(SCHEDULE_PACKAGE) $(SCHEDULE_BUILD)/mcc_schedule_pkg.sv || \
	  { echo "check-schedule: $(SCHEDULE_PACKAGE) differs from a fresh generation, run make schedule"; exit 1; }
	@test -n "$(SCHEDULE_CASES)" || { echo "check-schedule: no tests/cases/schedule_* cases found"; exit 1; }
	@for case in $(SCHEDULE_CASES); do \
	  expect=$$(sed -n '1s/.*expect fault: //p' $$case); \
	  log=$(SCHEDULE_BUILD)/$$(basename $$case .sv).log; \
	  test -n "$$expect" || { echo "check-schedule: $$case names no expected fault"; exit 1; }; \
	  $(SCHEDULE_PYTHON) -B $(SCHEDULE_TOOLS)/check.py $$case > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 1 ] || ! grep '^FAULT' $$log | grep -qF "$$expect"; then \
	    echo "check-schedule: $$case was not rejected for '$$expect' (exit $$status, see $$log)"; exit 1; \
	  fi; \
	  echo "check-schedule: $$case rejected for '$$expect'"; \
	done

.PHONY: schedule check-schedule
