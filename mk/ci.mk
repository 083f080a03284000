# CONTINUOUS INTEGRATION
# Sources, bench, coverage and mutants, then the flow through scan stitching and detailed placement,
# held to the floorplan and scan targets and to the constraint checks of signoff.
CI_SIGNOFF_OUT := build/signoff/ci
CI_DB := build/flow/3_3_place.odb

ci-function:
	signoff run signoff/jambolan_mcc.toml --only lock,design,bench,coverage,mutants -j 4 --out $(CI_SIGNOFF_OUT)

ci-floorplan: $(CI_DB)
	FLOORPLAN_DB=$(CI_DB) openroad -exit -no_init -threads 8 tools/check_floorplan.tcl
	signoff run signoff/jambolan_mcc.toml --early $(CI_DB) -j 4 --out build/signoff/ci_early

ci: lint check-cases check-schedule xcheck ci-function ci-floorplan

.PHONY: ci ci-function ci-floorplan
