# the project's own checks, run by make test

.PHONY: test freeze-check reset-xcheck formal mutant-checks check-place

test:
	BUILD=$(BUILD) THREADS=$(THREADS) scripts/run_tests.sh

freeze-check:
	FREEZE_BUILD=$(BUILD)/tb/freeze FREEZE_THREADS=$(THREADS) tests/freeze/run.sh

# the bounded proofs of the core handshake, and the surviving mutants of sign-off's draw, each
# applied to a scratch copy and caught by the freeze check
formal:
	FORMAL_BUILD=$(BUILD)/formal tests/formal/run.sh

mutant-checks:
	MUTANT_BUILD=$(BUILD)/mutants FREEZE_THREADS=$(THREADS) tests/mutants/run.sh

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
