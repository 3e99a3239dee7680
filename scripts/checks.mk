# project checks on the final layout, beside sign-off

CHECKS_DIR = $(BUILD)/checks
CHECK_DEF ?= $(BUILD)/final/$(TOP).def
CHECK_NETLIST ?= $(BUILD)/final/$(TOP).v
CHECK_SPEF ?= $(BUILD)/final/$(TOP).spef
CHECK_FLOORPLAN_DEF ?= $(BUILD)/floorplan.def
CHECK_SEED ?= 1
OPENROAD_EXE ?= openroad
VERILATOR_EXE ?= verilator
CHECK_OPENROAD = $(OPENROAD_EXE) -no_splash -exit
# the tool's notes, and its list of RVT cells that have no LEF (RVT serves only as the port driver)
CHECK_QUIET = -e '^\[INFO' -e '^\[WARNING' -e '^  [A-Za-z0-9]*_ASAP7_75t_R$$'

# limits of the specification
IDLE_POWER_LIMIT_PCT = 15
GATED_FLOPS_MIN_PCT = 90
SLVT_LIMIT_PCT = 25
CLOCK_LATENCY_LIMIT_PS = 350
CLOCK_SKEW_LIMIT_PS = 80
CLOCK_SLEW_LIMIT_PS = 60
UTILIZATION_TARGET_PCT = 54

# libraries by corner
check_libs = $(foreach vt,LVT SLVT,$(addprefix $(LIB_DIR)/asap7sc7p5t_,AO_$(vt)_$(1)_nldm_211120.lib.gz \
  INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib \
  SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)) $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_$(1)_nldm_220122.lib.gz $(MACRO_LIBS)
CHECK_CORNERS = SS TT FF
CHECK_MODES = func shift
MACRO_MODELS = $(foreach macro,$(MACROS),tb/models/$(macro).sv)
BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

.PHONY: checks check-power check-gating check-vt check-clocks check-utilization check-scan trunk-report

# the function checks of the RTL that the layout implements
FUNCTION_CHECKS ?= counters-proof counters-proof-fault flags-proof flags-proof-faults powerup powerup-fault
CHECK_TARGETS += check-power check-gating check-vt check-clocks check-utilization check-scan check-floorplan reset-xcheck \
  $(FUNCTION_CHECKS)
project-checks: checks
checks:
	@failed=""; \
	for target in $(CHECK_TARGETS); do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks failed:$$failed"; exit 1; fi; \
	echo "checks: all passed"

# the cell models are written afresh for each netlist, from its Liberty functions
CELL_MODELS = python3 scripts/cell_models.py --netlist $(CHECK_NETLIST) --skip $(MACROS) \
  --lef $(filter %_1x_220121a.lef,$(LEFS)) -o $(CHECKS_DIR)/cells.v $(call check_libs,TT)

check-power:
	mkdir -p $(CHECKS_DIR)
	$(CELL_MODELS)
	set -o pipefail; LIBERTY='$(call check_libs,TT)' LEFS='$(LEFS)' TOP=$(TOP) SDC=$(FUNC_SDC) \
	python3 scripts/check_power.py --netlist $(CHECK_NETLIST) --spef $(CHECK_SPEF) \
	  --models $(CHECKS_DIR)/cells.v $(MACRO_MODELS) --bench $(BENCH_FILES) \
	  --harness scripts/power_trace.vlt scripts/power_window.sv --power-script scripts/window_power.tcl \
	  --work $(CHECKS_DIR)/power --limit-pct $(IDLE_POWER_LIMIT_PCT) --period-ns 0.8 \
	  --seed $(CHECK_SEED) --threads $(THREADS) --verilator $(VERILATOR_EXE) --openroad $(OPENROAD_EXE) \
	  | tee $(CHECKS_DIR)/power.log

check-gating:
	mkdir -p $(CHECKS_DIR)
	set -o pipefail; LIBERTY='$(call check_libs,TT)' LEFS='$(LEFS)' NETLIST=$(CHECK_NETLIST) TOP=$(TOP) GATED_LIMIT_PCT=$(GATED_FLOPS_MIN_PCT) \
	$(CHECK_OPENROAD) scripts/check_clock_gating.tcl 2>&1 | grep -v $(CHECK_QUIET) | tee $(CHECKS_DIR)/gating.log

check-vt:
	mkdir -p $(CHECKS_DIR)
	set -o pipefail; LEFS='$(LEFS)' NETLIST=$(CHECK_NETLIST) TOP=$(TOP) SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT) \
	$(CHECK_OPENROAD) scripts/check_vt_mix.tcl 2>&1 | grep -v $(CHECK_QUIET) | tee $(CHECKS_DIR)/vt.log

check-utilization:
	mkdir -p $(CHECKS_DIR)
	set -o pipefail; LEFS='$(LEFS)' DEF=$(CHECK_DEF) FLOORPLAN_DEF=$(CHECK_FLOORPLAN_DEF) \
	UTILIZATION_TARGET_PCT=$(UTILIZATION_TARGET_PCT) \
	$(CHECK_OPENROAD) scripts/check_utilization.tcl 2>&1 | grep -v $(CHECK_QUIET) | tee $(CHECKS_DIR)/utilization.log

# each corner and mode in a session of its own, so no figure mixes corners; the slew reserve
# near the spare islands is judged at SS in the functional mode
RESERVE_LOAD_FF = 2.5
RESERVE_DISTANCE_UM = 30
RESERVE_GATE = ICGx1_*
RESERVE_GATE_IN_HAND_PS = 10
SPARE_PREFIX = $(shell sed -n 's/^export SPARE_PREFIX = //p' flow/config.mk)
SPARE_GRID = $(shell sed -n 's/^export SPARE_GRID = //p' $(LAYOUT_CONFIG))
check-clocks:
	mkdir -p $(CHECKS_DIR)
	@status=0; \
	for mode in $(CHECK_MODES); do \
	  for corner in $(CHECK_CORNERS); do \
	    case $$corner in SS) libs='$(call check_libs,SS)';; TT) libs='$(call check_libs,TT)';; FF) libs='$(call check_libs,FF)';; esac; \
	    LIBERTY="$$libs" LEFS='$(LEFS)' DEF=$(CHECK_DEF) SPEF=$(CHECK_SPEF) SDC=constraints/$$mode.sdc \
	    CORNER=$$corner MODE=$$mode LATENCY_MODE=func CLOCK=clk \
	    LATENCY_LIMIT_PS=$(CLOCK_LATENCY_LIMIT_PS) SKEW_LIMIT_PS=$(CLOCK_SKEW_LIMIT_PS) \
	    CLOCK_SLEW_LIMIT_PS=$(CLOCK_SLEW_LIMIT_PS) RESERVE_CORNER=SS RESERVE_LOAD_FF=$(RESERVE_LOAD_FF) \
	    RESERVE_DISTANCE_UM=$(RESERVE_DISTANCE_UM) RESERVE_DIR=$(CHECKS_DIR)/reserve \
	    RESERVE_GATE='$(RESERVE_GATE)' RESERVE_GATE_IN_HAND_PS=$(RESERVE_GATE_IN_HAND_PS) \
	    SPARE_PREFIX=$(SPARE_PREFIX) SPARE_GRID='$(SPARE_GRID)' $(CHECK_OPENROAD) scripts/check_clocks.tcl \
	      > $(CHECKS_DIR)/clocks_$${mode}_$$corner.log 2>&1 || status=1; \
	    grep -v $(CHECK_QUIET) $(CHECKS_DIR)/clocks_$${mode}_$$corner.log; \
	    if [ $$corner = SS ] && [ $$mode = func ]; then \
	      LIBERTY="$$libs" LEFS='$(LEFS)' DEF=$(CHECK_DEF) SPEF=$(CHECKS_DIR)/reserve/reserve.spef SDC=constraints/$$mode.sdc \
	      CORNER=$$corner MODE=$$mode CLOCK_SLEW_LIMIT_PS=$(CLOCK_SLEW_LIMIT_PS) RESERVE_LOAD_FF=$(RESERVE_LOAD_FF) \
	      RESERVE_TARGETS=$(CHECKS_DIR)/reserve/targets.txt $(CHECK_OPENROAD) scripts/check_clocks.tcl \
	        > $(CHECKS_DIR)/clocks_reserve_$$corner.log 2>&1 || status=1; \
	      grep -v $(CHECK_QUIET) $(CHECKS_DIR)/clocks_reserve_$$corner.log; \
	    fi; \
	  done; \
	done; \
	exit $$status

# the clock trunk from the port to the leaf nets, at the slow corner; a record, not a check
trunk-report:
	mkdir -p $(CHECKS_DIR)
	set -o pipefail; LIBERTY='$(call check_libs,SS)' LEFS='$(LEFS)' DEF=$(CHECK_DEF) SPEF=$(CHECK_SPEF) SDC=$(FUNC_SDC) \
	CORNER=SS CLOCK=clk $(CHECK_OPENROAD) scripts/clock_trunk.tcl 2>&1 | grep -v $(CHECK_QUIET) | tee $(CHECKS_DIR)/clock_trunk.txt

check-scan:
	mkdir -p $(CHECKS_DIR)/scan
	$(CELL_MODELS)
	set -o pipefail; LEFS='$(LEFS)' DEF=$(CHECK_DEF) CHAINS=$(CHECKS_DIR)/scan/chains.txt CHAIN_COUNT=9 SPARE_PREFIX=spare_ \
	SPARE_GRID='$(SPARE_GRID)' SPARE_USED=$(SPARE_USED) $(CHECK_OPENROAD) scripts/scan_chains.tcl 2>&1 | grep -v $(CHECK_QUIET) | tee $(CHECKS_DIR)/scan.log
	set -o pipefail; python3 scripts/check_scan.py --netlist $(CHECK_NETLIST) --chains $(CHECKS_DIR)/scan/chains.txt \
	  --models $(CHECKS_DIR)/cells.v $(MACRO_MODELS) --bench scripts/scan_shift_tb.sv --work $(CHECKS_DIR)/scan \
	  --seed $(CHECK_SEED) --threads $(THREADS) --verilator $(VERILATOR_EXE) | tee -a $(CHECKS_DIR)/scan.log

# the hold ECO's timing at the fast corner beside sign-off's, for the ECO's ends and sign-off's
# 20 worst hold ends in each mode; it fails where the ECO read an end more than 1 ps better than
# sign-off, since the difference comes out of the ECO's margin; it also sets the register that the
# port delays count from in each timer side by side, from sign-off's hold path reports
HOLD_ECO_TABLE = $(PNR_DIR)/reports/asap7/$(TOP)/base/5_4_hold_eco.tsv
HOLD_ECO_MARGIN := $(shell sed -n 's/^export HOLD_ECO_MARGIN = //p' flow/config.mk)
HOLD_CORRELATION = python3 scripts/hold_correlation.py --tolerance-ps 1.0 --margin-ps $(HOLD_ECO_MARGIN)
.PHONY: hold-correlation hold-correlation-fault
CHECK_TARGETS += hold-correlation
hold-correlation:
	mkdir -p $(CHECKS_DIR)
	set -o pipefail; $(HOLD_CORRELATION) --eco $(HOLD_ECO_TABLE) --worst 20 \
	  $(foreach mode,$(CHECK_MODES),--signoff $(mode)=$(SIGNOFF_OUT)/timing/$(mode)/FF/sta.tsv) \
	  $(foreach mode,$(CHECK_MODES),--signoff-paths $(mode)=$(SIGNOFF_OUT)/timing/$(mode)/FF/hold.rpt) \
	  --out $(CHECKS_DIR)/hold_correlation.tsv | tee $(CHECKS_DIR)/hold_correlation.log

# the failing case: the ECO's timer on the router's own extraction of the second full pass, beside
# five of sign-off's lines of that pass, must fail on the comparison, not on its input; given
# sign-off's hold paths, the same table, which has no port reference, must fail on that
hold-correlation-fault:
	mkdir -p $(CHECKS_DIR)
	! $(HOLD_CORRELATION) --eco tests/cases/hold_correlation/router_extraction.tsv --worst 5 \
	  --signoff func=tests/fixtures/hold_correlation/func_FF_sta.tsv > $(CHECKS_DIR)/hold_correlation_fault.log
	cat $(CHECKS_DIR)/hold_correlation_fault.log
	grep -q '^5 ends compared' $(CHECKS_DIR)/hold_correlation_fault.log
	grep -q 'better by the ECO than by sign-off$$' $(CHECKS_DIR)/hold_correlation_fault.log
	! $(HOLD_CORRELATION) --eco tests/cases/hold_correlation/router_extraction.tsv --worst 5 \
	  --signoff func=tests/fixtures/hold_correlation/func_FF_sta.tsv \
	  --signoff-paths func=tests/fixtures/hold_correlation/func_FF_hold.rpt > $(CHECKS_DIR)/hold_correlation_fault.log
	cat $(CHECKS_DIR)/hold_correlation_fault.log
	grep -q 'has no reference line for func (sign-off.s: .*square_q\[8\].* at 135.6 ps)$$' $(CHECKS_DIR)/hold_correlation_fault.log
