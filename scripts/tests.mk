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

# fault runs
# each fault is a patch applied to a scratch copy of rtl/, on which its check must fail
FAULTS_DIR = $(BUILD)/faults
define fault_copy
rm -rf $(FAULTS_DIR)/$(1)
mkdir -p $(FAULTS_DIR)/$(1)
cp -r rtl $(FAULTS_DIR)/$(1)/
patch -d $(FAULTS_DIR)/$(1) -p1 --batch --forward --no-backup-if-mismatch < tests/faults/$(1).patch
endef

# the proof of the counters; on the fault copy, whose ERRORS wraps as in release 1.1, the proof
# must fail on the saturation alone
.PHONY: counters-proof counters-proof-fault

counters-proof:
	FORMAL_BUILD=$(BUILD)/formal/counters tests/formal/errors.sh rtl

counters-proof-fault:
	$(call fault_copy,errors_wrap)
	FORMAL_BUILD=$(BUILD)/formal/counters_fault tests/formal/errors.sh $(FAULTS_DIR)/errors_wrap/rtl errors_saturate

# the reset bench from random starts, each reset at its minimum length: both resets from
# power-up, rst_n alone and presetn alone, 200 starts of each. Every start must pass on rtl/,
# and some must fail on the fault copy, whose load gate does not open on rst_sync. The
# control run leaves the reset out, and some start of each kind must then fail.
POWERUP_STARTS ?= 200
POWERUP_CONTROL_STARTS ?= 20
POWERUP_RUN = SIM_CMD='$(SIM_CMD)' SIM_RANDOM_START='$(SIM_RANDOM_START)' SIM_ONE_THREAD='$(SIM_ONE_THREAD)' \
  POWERUP_JOBS=$(THREADS) tests/powerup/run.sh
.PHONY: powerup powerup-fault

powerup:
	python3 tests/powerup/deposit_list.py --check
	POWERUP_BUILD=$(BUILD)/powerup/rtl POWERUP_STARTS=$(POWERUP_STARTS) $(POWERUP_RUN) rtl
	POWERUP_BUILD=$(BUILD)/powerup/control POWERUP_STARTS=$(POWERUP_CONTROL_STARTS) $(POWERUP_RUN) rtl --omit-reset

powerup-fault:
	$(call fault_copy,load_gate_no_rst_sync)
	python3 tests/powerup/deposit_list.py --check --rtl $(FAULTS_DIR)/load_gate_no_rst_sync/rtl
	POWERUP_BUILD=$(BUILD)/powerup/fault POWERUP_STARTS=$(POWERUP_STARTS) $(POWERUP_RUN) \
	  $(FAULTS_DIR)/load_gate_no_rst_sync/rtl --expect-fail

# the open timer reads the DEF, since the router's database is its own
check-place: place
	LEFS='$(LEFS)' LIBS='$(SLOW_LIBS)' DEF=$(BUILD)/place.def SDC=$(FUNC_SDC) SPARE_PREFIX=spare_ \
	  openroad -no_splash -exit scripts/check_place.tcl > $(BUILD)/check_place.log 2>&1; \
	  python3 scripts/check_place.py $(BUILD)/check_place.log

# the bench's runs in the four-state simulator
.PHONY: bench
bench:
	SIM_CMD='$(SIM_CMD)' BENCH_BUILD=$(BUILD)/tb/bench THREADS=$(THREADS) scripts/run_bench.sh

# the proof of CORE[3:2] against ERRORS; each fault copy (flags set from the loader's pulse, the
# two stream terms swapped) must fail it as tests/formal/flags.sh lists for that fault
.PHONY: flags-proof flags-proof-faults

flags-proof:
	FORMAL_BUILD=$(BUILD)/formal/flags tests/formal/flags.sh rtl

flags-proof-faults:
	$(call fault_copy,flags_from_pulse)
	FORMAL_BUILD=$(BUILD)/formal/flags_from_pulse tests/formal/flags.sh $(FAULTS_DIR)/flags_from_pulse/rtl flags_from_pulse
	$(call fault_copy,flags_swapped)
	FORMAL_BUILD=$(BUILD)/formal/flags_swapped tests/formal/flags.sh $(FAULTS_DIR)/flags_swapped/rtl flags_swapped

# the floorplan check on the floorplans and placements of both layouts as built, and on copies with a fault
# planted, each of which must fail for its fault alone: a 12 um gap between the originals banks
# on each layout, a 0.5 um one on the tall derivative, and the fast grade's chains held to a grid
# with eight rows, to a spare prefix that no flop has (no chain then ends in spare flops) or to a
# grid with no axis of eight. It reads the DEFs of an earlier build under BUILD_ROOT
# (or FAST_FLOORPLAN_DIR and TALL_FLOORPLAN_DIR) and builds nothing
FAST_FLOORPLAN_DIR ?= $(BUILD_ROOT)
TALL_FLOORPLAN_DIR ?= $(BUILD_ROOT)/tall
FLOORPLAN_FAULT_DIR ?= $(BUILD_ROOT)/faults/floorplan
FLOORPLAN_LINES = outline utilization macro_count macro channels halo hold_strips taps pins routing_layers scan_swap
FLOORPLAN_MOVE = python3 tests/cases/floorplan/move_macro.py $(addprefix --lef ,$(LEFS)) \
  --halo $(shell sed -n 's/^export MACRO_ROWS_HALO_X = //p' flow/config.mk) \
  --macro 'g_bank[1].u_orig_ram.u_ram' --beside 'g_bank[0].u_orig_ram.u_ram'
define floorplan_case
FLOW_CONFIG='$(2)' LEFS='$(LEFS)' DEF=$(3) STAGE=$(4) openroad -no_splash -exit scripts/check_floorplan.tcl \
  > $(FLOORPLAN_FAULT_DIR)/$(1).log 2>&1; \
  python3 tests/cases/floorplan/expect_lines.py $(FLOORPLAN_FAULT_DIR)/$(1).log --status $$? $(5)
endef
.PHONY: check-floorplan-fault
check-floorplan-fault:
	mkdir -p $(FLOORPLAN_FAULT_DIR)
	$(call floorplan_case,fast_floorplan,flow/config.mk flow/fast.mk,$(FAST_FLOORPLAN_DIR)/floorplan.def,floorplan,\
	  --require $(FLOORPLAN_LINES) frozen_core pin_file)
	$(call floorplan_case,fast_place,flow/config.mk flow/fast.mk,$(FAST_FLOORPLAN_DIR)/place.def,place,\
	  --require $(FLOORPLAN_LINES) frozen_core pin_file chains stall_flags)
	$(call floorplan_case,tall_floorplan,flow/config.mk flow/tall.mk,$(TALL_FLOORPLAN_DIR)/floorplan.def,floorplan,\
	  --require $(FLOORPLAN_LINES))
	$(call floorplan_case,tall_place,flow/config.mk flow/tall.mk,$(TALL_FLOORPLAN_DIR)/place.def,place,\
	  --require $(FLOORPLAN_LINES) chains stall_flags)
	$(FLOORPLAN_MOVE) --gap 12 --def $(FAST_FLOORPLAN_DIR)/floorplan.def --out $(FLOORPLAN_FAULT_DIR)/fast_gap12.def
	$(call floorplan_case,fast_gap12,flow/config.mk flow/fast.mk,$(FLOORPLAN_FAULT_DIR)/fast_gap12.def,floorplan,\
	  --require $(FLOORPLAN_LINES) frozen_core pin_file \
	  --fail 'channels=g_bank[0].u_orig_ram.u_ram to g_bank[1].u_orig_ram.u_ram 12.00 um' \
	  --fail 'macro=g_bank[1].u_orig_ram.u_ram fakeram_256x64' --fail 'macro=12.000 um east of g_bank[0].u_orig_ram.u_ram')
	$(FLOORPLAN_MOVE) --gap 12 --def $(TALL_FLOORPLAN_DIR)/floorplan.def --out $(FLOORPLAN_FAULT_DIR)/tall_gap12.def
	$(call floorplan_case,tall_gap12,flow/config.mk flow/tall.mk,$(FLOORPLAN_FAULT_DIR)/tall_gap12.def,floorplan,\
	  --require $(FLOORPLAN_LINES) \
	  --fail 'channels=g_bank[1].u_orig_ram.u_ram to g_bank[0].u_orig_ram.u_ram 12.00 um' \
	  --fail 'channels=g_bank[0].u_result_ram.u_ram to g_bank[1].u_orig_ram.u_ram 12.24 um' \
	  --fail 'macro=g_bank[1].u_orig_ram.u_ram fakeram_256x64' --fail 'macro=12.000 um south of g_bank[0].u_orig_ram.u_ram')
	$(FLOORPLAN_MOVE) --gap 0.5 --def $(TALL_FLOORPLAN_DIR)/floorplan.def --out $(FLOORPLAN_FAULT_DIR)/tall_gap0.5.def
	$(call floorplan_case,tall_gap0.5,flow/config.mk flow/tall.mk,$(FLOORPLAN_FAULT_DIR)/tall_gap0.5.def,floorplan,\
	  --require $(FLOORPLAN_LINES) \
	  --fail 'channels=g_bank[1].u_orig_ram.u_ram to g_bank[0].u_orig_ram.u_ram 0.50 um' \
	  --fail 'macro=g_bank[1].u_orig_ram.u_ram fakeram_256x64' --fail 'macro=0.500 um south of g_bank[0].u_orig_ram.u_ram')
	sed 's/^export SPARE_GRID = .*/export SPARE_GRID = 5 8/' flow/fast.mk > $(FLOORPLAN_FAULT_DIR)/fast_rows.mk
	$(call floorplan_case,fast_rows,flow/config.mk $(FLOORPLAN_FAULT_DIR)/fast_rows.mk,$(FAST_FLOORPLAN_DIR)/place.def,place,\
	  --require $(FLOORPLAN_LINES) chains --fail 'chains=ends in the spare flops of rows 0 1 2 3 4')
	echo 'export SPARE_PREFIX = no_spare_' > $(FLOORPLAN_FAULT_DIR)/no_spares.mk
	$(call floorplan_case,fast_no_tail,flow/config.mk flow/fast.mk $(FLOORPLAN_FAULT_DIR)/no_spares.mk,$(FAST_FLOORPLAN_DIR)/place.def,place,\
	  --require $(FLOORPLAN_LINES) chains --fail 'chains=has no spare tail')
	sed 's/^export SPARE_GRID = .*/export SPARE_GRID = 5 5/' flow/fast.mk > $(FLOORPLAN_FAULT_DIR)/fast_no_axis.mk
	! FLOW_CONFIG='flow/config.mk $(FLOORPLAN_FAULT_DIR)/fast_no_axis.mk' LEFS='$(LEFS)' DEF=$(FAST_FLOORPLAN_DIR)/place.def \
	  STAGE=place openroad -no_splash -exit scripts/check_floorplan.tcl > $(FLOORPLAN_FAULT_DIR)/fast_no_axis.log 2>&1
	grep 'SPARE_GRID 5 x 5: exactly one axis' $(FLOORPLAN_FAULT_DIR)/fast_no_axis.log
