# the project's own checks, run by make test

.PHONY: test freeze-check reset-xcheck check-place

test:
	BUILD=$(BUILD) THREADS=$(THREADS) scripts/run_tests.sh

freeze-check:
	tests/freeze/run.sh

reset-xcheck:
	SIM_CMD='$(SIM_CMD)' tests/xcheck/run.sh

# the open timer reads the DEF, since the router's database is its own
check-place: place
	LEFS='$(LEFS)' LIBS='$(SLOW_LIBS)' DEF=$(BUILD)/place.def SDC=$(FUNC_SDC) \
	  openroad -no_splash -exit scripts/check_place.tcl > $(BUILD)/check_place.log 2>&1; \
	  python3 scripts/check_place.py $(BUILD)/check_place.log

# the bench's runs in the four-state simulator
.PHONY: bench
bench:
	SIM_CMD='$(SIM_CMD)' BENCH_BUILD=$(BUILD)/tb/bench THREADS=$(THREADS) scripts/run_bench.sh
