# CONTINUOUS INTEGRATION
# Sources, bench, coverage and mutants, then the flow through global placement with its own checks.
CI_SIGNOFF_OUT := build/signoff/ci

ci-function:
	signoff run signoff/jambolan_mcc.toml --only lock,design,bench,coverage,mutants -j 4 --out $(CI_SIGNOFF_OUT)

ci: lint check-cases check-schedule ci-function place check-floorplan early

.PHONY: ci ci-function
