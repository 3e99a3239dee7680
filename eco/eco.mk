# release 1.4: CORE[3:2] tells which stream sent an overlength list, as a metal-only ECO on the
# routed database of release 1.3
# The frozen RTL, bench and model stay as they are. The patches are applied to a copy under
# the build folder, which holds its own design description.

ECO_DIR = $(BUILD)/eco
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = eco/rtl.patch eco/tests.patch
ECO_SOURCES = $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv model/*.py)) design.json
ECO_SRC_HASH := $(call hash,$(ECO_SOURCES) $(ECO_PATCHES) eco/design.py,)
ECO_RTL_FILES = $(foreach file,$(RTL_FILES),$(ECO_SRC)/$(file))
ECO_BENCH_FILES := $(foreach file,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))'),$(ECO_SRC)/$(file))

.PHONY: eco-src
eco-src: $(STAMPS)/eco-src-$(ECO_SRC_HASH)

$(STAMPS)/eco-src-$(ECO_SRC_HASH): $(call missing,$(ECO_SRC)/design.json)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC) $(STAMPS)
	cp -r rtl tb model $(ECO_SRC)/
	set -e; for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --forward --no-backup-if-mismatch < $$patch; done
	python3 eco/design.py design.json $(ECO_SRC) -o $(ECO_SRC)/design.json
	rm -f $(STAMPS)/eco-src-*
	touch $@

# the patched RTL, synthesized as the base was; sign-off compares the ECO'd netlist with it
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_SYNTH_NETLIST = $(ECO_SYNTH_DIR)/$(TOP).v
ECO_SYNTH_HASH := $(call hash,$(TOOLS_DIR)/synth.tcl $(TOOLS_DIR)/tools.mk $(FUNC_SDC),$(ECO_SRC_HASH) $(DONT_USE) $(SS_LIBS) $(MACRO_LIBS) $(LEFS) $(THREADS) $(TOOL_VERSIONS))

.PHONY: eco-synth eco eco-final
eco-synth: $(STAMPS)/eco-synth-$(ECO_SYNTH_HASH)

$(STAMPS)/eco-synth-$(ECO_SYNTH_HASH): $(STAMPS)/eco-src-$(ECO_SRC_HASH) $(call missing,$(ECO_SYNTH_NETLIST))
	mkdir -p $(ECO_SYNTH_DIR)
	SYNTH_TOP=$(TOP) SYNTH_NETLIST=$(ECO_SYNTH_NETLIST) SYNTH_REPORTS=$(ECO_SYNTH_DIR)/reports \
	SYNTH_THREADS=$(THREADS) SYNTH_DONT_USE='$(DONT_USE)' SYNTH_LIBS='$(SS_LIBS)' \
	SYNTH_MACRO_LIBS='$(MACRO_LIBS)' SYNTH_LEFS='$(LEFS)' SYNTH_FILES='$(ECO_RTL_FILES)' \
	SYNTH_SDC=$(FUNC_SDC) TMPDIR=/tmp $(SYNTH_CMD) 2>&1 | tee $(ECO_SYNTH_DIR)/synth.log; exit $${PIPESTATUS[0]}
	rm -f $(STAMPS)/eco-synth-*
	touch $@

# the layout ECO, a flow variant of its own that starts from the final database of the base:
# rewiring, routing of the changed nets alone, the splice into the base DEF, and the flow's own
# final report and GDS steps
ECO_RESULTS = $(PNR_DIR)/results/asap7/$(TOP)/eco
ECO_REPORTS = $(PNR_DIR)/reports/asap7/$(TOP)/eco
ECO_FINAL_DIR = $(ECO_DIR)/final
# the base stays in build/final when the project checks run with FINAL_DIR on the ECO'd layout
BASE_FINAL_DIR = $(BUILD)/final
ECO_HASH := $(call hash,eco/eco.tcl eco/route.tcl eco/splice.py eco/finish.tcl eco/spares.txt eco/eco.mk,$(FINAL_HASH))
ECO_FLOW = $(ORFS) FLOW_VARIANT=eco ECO_SPARES=$(abspath eco/spares.txt)

eco: $(STAMPS)/eco-layout-$(ECO_HASH)

$(STAMPS)/eco-layout-$(ECO_HASH): $(STAMPS)/final-$(FINAL_HASH) $(call missing,$(ECO_FINAL_DIR)/$(TOP).gds)
	rm -rf $(ECO_RESULTS) $(PNR_DIR)/logs/asap7/$(TOP)/eco $(ECO_REPORTS) $(PNR_DIR)/objects/asap7/$(TOP)/eco
	mkdir -p $(ECO_RESULTS)
	cp $(RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_base.odb
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_0_base.sdc
	cp $(RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	$(ECO_FLOW) RUN_SCRIPT=$(abspath eco/eco.tcl) RUN_LOG_NAME_STEM=6_0_eco run
	$(ECO_FLOW) RUN_SCRIPT=$(abspath eco/route.tcl) RUN_LOG_NAME_STEM=6_0_eco_route run
	python3 eco/splice.py --base $(BASE_FINAL_DIR)/$(TOP).def --open $(ECO_RESULTS)/6_0_eco_open.def \
	  --routed $(ECO_RESULTS)/6_0_eco_routed.def --nets $(ECO_RESULTS)/6_0_eco_nets.txt \
	  -o $(ECO_RESULTS)/6_0_eco.def | tee $(ECO_REPORTS)/6_0_eco_splice.log; exit $${PIPESTATUS[0]}
	$(ECO_FLOW) RUN_SCRIPT=$(abspath eco/finish.tcl) RUN_LOG_NAME_STEM=6_0_eco_finish run
	cp $(ECO_RESULTS)/6_0_base.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(ECO_FLOW) do-6_final.sdc do-6_report do-gds
	mkdir -p $(ECO_FINAL_DIR)
	cp $(ECO_RESULTS)/6_final.def $(ECO_FINAL_DIR)/$(TOP).def
	cp $(ECO_RESULTS)/6_final.v $(ECO_FINAL_DIR)/$(TOP).v
	cp $(ECO_RESULTS)/6_final.spef $(ECO_FINAL_DIR)/$(TOP).spef
	cp $(ECO_RESULTS)/6_final.gds $(ECO_FINAL_DIR)/$(TOP).gds
	rm -f $(STAMPS)/eco-layout-*
	touch $@

# the router's design-rule check of the whole ECO'd layout, and setup and hold through the ECO's
# cells at every corner in both modes, each in a session of its own
.PHONY: eco-drc eco-drc-fault eco-timing
eco-drc: eco
	mkdir -p $(ECO_DIR)/reports
	set -o pipefail; LEFS='$(LEFS)' DEF=$(ECO_FINAL_DIR)/$(TOP).def REPORT=$(ECO_DIR)/reports/drc.rpt \
	  $(PNR_CMD) $(TOOLS_DIR)/eco_drc.tcl 2>&1 | grep -v $(CHECK_QUIET) | tail -3

# the same check on a copy of the ECO'd DEF with a planted short, on which it must fail
eco-drc-fault: eco
	mkdir -p $(ECO_DIR)/faults/short
	python3 tests/faults/eco_short.py $(ECO_FINAL_DIR)/$(TOP).def $(ECO_DIR)/faults/short/$(TOP).def $(ECO_RESULTS)/6_0_eco_nets.txt
	@if LEFS='$(LEFS)' DEF=$(ECO_DIR)/faults/short/$(TOP).def REPORT=$(ECO_DIR)/faults/short/drc.rpt \
	    $(PNR_CMD) $(TOOLS_DIR)/eco_drc.tcl > $(ECO_DIR)/faults/short/drc.log 2>&1; then \
	  echo "FAIL the design-rule check passed a planted short"; exit 1; \
	fi; \
	echo "caught the planted short: $$(grep -m1 'design-rule violations' $(ECO_DIR)/faults/short/drc.log)"

eco-timing: eco
	@if cmp -s $(BASE_FINAL_DIR)/$(TOP).def $(ECO_FINAL_DIR)/$(TOP).def; then \
	  echo "FAIL the base layout $(BASE_FINAL_DIR)/$(TOP).def is the ECO'd layout, so nothing compares"; exit 1; \
	fi
	mkdir -p $(ECO_DIR)/reports
	@status=0; \
	for mode in func shift; do \
	  for corner in SS TT FF; do \
	    case $$corner in SS) libs='$(call check_libs,SS)';; TT) libs='$(call check_libs,TT)';; FF) libs='$(call check_libs,FF)';; esac; \
	    LIBERTY="$$libs" LEFS='$(LEFS)' DEF=$(ECO_FINAL_DIR)/$(TOP).def SPEF=$(ECO_FINAL_DIR)/$(TOP).spef \
	    SDC=constraints/$$mode.sdc CORNER=$$corner MODE=$$mode ECO_SPARES=eco/spares.txt ECO_NETS=$(ECO_RESULTS)/6_0_eco_nets.txt \
	    REPORT=$(ECO_DIR)/reports/timing_$${mode}_$$corner.rpt $(CHECK_OPENROAD) eco/timing.tcl \
	      > $(ECO_DIR)/reports/timing_$${mode}_$$corner.log 2>&1 || status=1; \
	    grep -v $(CHECK_QUIET) $(ECO_DIR)/reports/timing_$${mode}_$$corner.log | tail -2; \
	    LIBERTY="$$libs" LEFS='$(LEFS)' DEF=$(BASE_FINAL_DIR)/$(TOP).def SPEF=$(BASE_FINAL_DIR)/$(TOP).spef \
	    SDC=constraints/$$mode.sdc CORNER=$$corner MODE=$$mode ECO_NETS=$(ECO_RESULTS)/6_0_eco_nets.txt \
	    REPORT=$(ECO_DIR)/reports/timing_base_$${mode}_$$corner.rpt $(CHECK_OPENROAD) eco/timing.tcl \
	      > $(ECO_DIR)/reports/timing_base_$${mode}_$$corner.log 2>&1 || status=1; \
	  done; \
	done; \
	python3 eco/timing_table.py $(ECO_DIR)/reports | tee $(ECO_DIR)/reports/timing.txt; \
	exit $$status

# the changed nets of the ECO with their routing, wire length and vias by layer
.PHONY: eco-nets
eco-nets: eco
	mkdir -p $(ECO_DIR)/reports
	python3 eco/net_table.py --base $(BASE_FINAL_DIR)/$(TOP).def --eco $(ECO_FINAL_DIR)/$(TOP).def \
	  --nets $(ECO_RESULTS)/6_0_eco_nets.txt | tee $(ECO_DIR)/reports/nets.txt

# single stuck-at faults on every pin of the spare flops that the ECO stitched into chain 6 and on
# the outputs of its new gates before their D inputs, by chain flush and by capture patterns
# written from the flags' equations; like check-scan it builds nothing and reads the ECO's final
# netlist and DEF as they stand
STUCK_AT_DIR = $(CHECKS_DIR)/stuck_at
STUCK_AT = python3 scripts/stitched_faults.py --netlist $(CHECK_NETLIST) --chains $(STUCK_AT_DIR)/chains.txt \
  --spares $(SPARE_USED) --registers eco/registers.txt --models $(CHECKS_DIR)/cells.v $(MACRO_MODELS) \
  --bench scripts/stitched_faults_tb.sv --work $(STUCK_AT_DIR) --seed $(CHECK_SEED) --threads $(THREADS) \
  --verilator $(VERILATOR_EXE)
STUCK_AT_FLUSH_FAULTS = spare_*_SDFHx1/D

.PHONY: eco-stuck-at eco-stuck-at-fault
eco-stuck-at eco-stuck-at-fault: CHECK_NETLIST = $(ECO_FINAL_DIR)/$(TOP).v
eco-stuck-at eco-stuck-at-fault: CHECK_DEF = $(ECO_FINAL_DIR)/$(TOP).def
eco-stuck-at eco-stuck-at-fault: SPARE_USED = eco/spares.txt

eco-stuck-at:
	mkdir -p $(STUCK_AT_DIR)
	$(CELL_MODELS)
	set -o pipefail; LEFS='$(LEFS)' DEF=$(CHECK_DEF) CHAINS=$(STUCK_AT_DIR)/chains.txt CHAIN_COUNT=9 SPARE_PREFIX=spare_ \
	SPARE_USED=$(SPARE_USED) $(CHECK_OPENROAD) scripts/scan_chains.tcl 2>&1 | grep -v $(CHECK_QUIET) > $(STUCK_AT_DIR)/chains.log
	tail -1 $(STUCK_AT_DIR)/chains.log
	set -o pipefail; $(STUCK_AT) | tee $(STUCK_AT_DIR)/stuck_at.log

# a shift never loads D, so a flush alone must leave every D pin fault undetected and fail
eco-stuck-at-fault: eco-stuck-at
	@rm -f $(STUCK_AT_DIR)/flush_only.txt; \
	if $(STUCK_AT) --patterns flush --faults '$(STUCK_AT_FLUSH_FAULTS)' --report $(STUCK_AT_DIR)/flush_only.txt \
	    > $(STUCK_AT_DIR)/flush_only.log 2>&1; then \
	  echo "FAIL the stuck-at run passed D pin faults on a flush alone"; exit 1; \
	fi; \
	listed=$$(grep -c '/D ' $(STUCK_AT_DIR)/flush_only.txt); \
	missed=$$(grep '/D ' $(STUCK_AT_DIR)/flush_only.txt | grep -c ' undetected '); \
	if [ "$$listed" -eq 0 ] || [ "$$missed" -ne "$$listed" ] || ! grep -q "FAIL ($$listed of $$listed faults undetected)" \
	    $(STUCK_AT_DIR)/flush_only.log; then \
	  echo "FAIL the flush-only run did not report its $$listed D pin faults undetected, see $(STUCK_AT_DIR)/flush_only.log"; \
	  exit 1; \
	fi; \
	echo "the flush-only run left $$missed of $$listed D pin faults undetected and failed, as it must"

include eco/tests.mk

# the project's checks of release 1.4 that judge the ECO itself, run with the layout checks on the
# ECO'd layout in place of the function checks of rtl/
ECO_CHECKS = equiv-eco eco-drc eco-drc-fault check-spares-fault eco-stuck-at-fault eco-timing eco-formal eco-formal-faults \
  eco-powerup
