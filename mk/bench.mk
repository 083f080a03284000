# TESTBENCH

BENCH := build/bench
BENCH_RTL ?= $(shell grep -v '^\s*\(\#\|//\|$$\)' rtl.f 2>/dev/null)
BENCH_MODELS := tb/models/ICGx1_ASAP7_75t_L.v tb/models/fakeram_256x64.v
BENCH_FILES := tb/jambolan_mcc_ref.sv tb/jambolan_mcc_tb.sv

# One run per entry, commas standing for spaces between plusargs. These are the bench's plusargs in
# design.json, and a run is named as sign-off names it.
BENCH_RUNS := test=workload test=kat test=protocol test=hazard test=framing test=stall test=reset \
  test=random,seed=1 test=random,seed=2
BENCH_PERIOD_NS := 0.938

# Same Verilator options as the sign-off build, so that a run here behaves as it does there
BENCH_VERILATOR := verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
  --cc --main --exe --prefix Vbench --top-module jambolan_mcc_tb -o bench \
  --x-initial unique --x-assign unique --output-groups 3 --output-split-cfuncs 1000

$(BENCH)/obj/bench: rtl.f $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES)
	mkdir -p $(BENCH)
	set -o pipefail; $(BENCH_VERILATOR) --Mdir $(BENCH)/obj -Irtl -I. \
	  $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) 2>&1 | tee $(BENCH)/build.log
	set -o pipefail; $(MAKE) -s -C $(BENCH)/obj -f Vbench.mk -j 3 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
	  2>&1 | tee $(BENCH)/compile.log

# The kat run reads the case folders that the bench names, so a new folder must be named there too
bench-cases:
	@for folder in $$(ls -d tests/cases/*/ | xargs -n 1 basename); do \
	  grep -q "\"$$folder\"" tb/jambolan_mcc_tb.sv || { echo "tests/cases/$$folder is not read by the kat run"; exit 1; }; \
	done

# A run passes when its last line is BENCH PASS and nothing failed on the way
bench: $(BENCH)/obj/bench bench-cases
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH)/run.$$run.log; \
	  start=$$(date +%s.%N); \
	  $(BENCH)/obj/bench +verilator+seed+1 $$(echo "+$$run" | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  code=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- \|^FIGURE \|^\s*$$' $$log | tail -n 1); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|%Fatal\|Assertion failed' $$log; then \
	    printf 'pass  %-22s %6.1f s\n' $$run $$seconds; \
	  else \
	    printf 'FAIL  %-22s %6.1f s  %s\n' $$run $$seconds "$$(grep -m 1 'ERROR\|%Error\|%Fatal' $$log)"; \
	    failed=1; \
	  fi; \
	done; \
	grep -h '^FIGURE ' $(BENCH)/run.test=workload.log; \
	exit $$failed

clean-bench:
	rm -rf $(BENCH)/obj

.PHONY: bench bench-cases clean-bench
