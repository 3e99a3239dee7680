# release 1.2: ERRORS saturates, as an ECO on the routed database of release 1.1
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

# the layout ECO, a flow variant of its own that starts from the final database of the base;
# the final report and the GDS are the flow's own steps
ECO_RESULTS = $(PNR_DIR)/results/asap7/$(TOP)/eco
ECO_FINAL_DIR = $(ECO_DIR)/final
ECO_HASH := $(call hash,eco/eco.tcl eco/eco.mk,$(FINAL_HASH))
ECO_FLOW = $(ORFS) FLOW_VARIANT=eco

eco: $(STAMPS)/eco-layout-$(ECO_HASH)

$(STAMPS)/eco-layout-$(ECO_HASH): $(STAMPS)/final-$(FINAL_HASH) $(call missing,$(ECO_FINAL_DIR)/$(TOP).gds)
	rm -rf $(ECO_RESULTS) $(PNR_DIR)/logs/asap7/$(TOP)/eco $(PNR_DIR)/reports/asap7/$(TOP)/eco $(PNR_DIR)/objects/asap7/$(TOP)/eco
	mkdir -p $(ECO_RESULTS)
	cp $(RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_base.odb
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_0_base.sdc
	cp $(RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	$(ECO_FLOW) RUN_SCRIPT=$(abspath eco/eco.tcl) RUN_LOG_NAME_STEM=6_0_eco run
	$(ECO_FLOW) do-6_final.sdc do-6_report do-gds
	mkdir -p $(ECO_FINAL_DIR)
	cp $(ECO_RESULTS)/6_final.def $(ECO_FINAL_DIR)/$(TOP).def
	cp $(ECO_RESULTS)/6_final.v $(ECO_FINAL_DIR)/$(TOP).v
	cp $(ECO_RESULTS)/6_final.spef $(ECO_FINAL_DIR)/$(TOP).spef
	cp $(ECO_RESULTS)/6_final.gds $(ECO_FINAL_DIR)/$(TOP).gds
	rm -f $(STAMPS)/eco-layout-*
	touch $@

# the counter proof must pass on the patched copy, and fail on the frozen RTL, whose ERRORS wraps,
# on the saturation assertion alone
.PHONY: eco-formal
eco-formal: eco-src
	FORMAL_BUILD=$(ECO_DIR)/formal/patched tests/formal/errors.sh $(ECO_SRC)/rtl
	FORMAL_BUILD=$(ECO_DIR)/formal/frozen tests/formal/errors.sh rtl errors_saturate

# the freeze check on the patched copy
.PHONY: eco-freeze-check
eco-freeze-check: eco-src
	FREEZE_DESIGN=$(ECO_SRC)/design.json FREEZE_BUILD=$(ECO_DIR)/freeze FREEZE_THREADS=$(THREADS) tests/freeze/run.sh

# the bench's idle run from random power-up states: every start passes on the patched copy, and
# some fail on the released design, whose TREADY stayed high to the fourth edge of rst_n low
.PHONY: eco-powerup
eco-powerup: eco-src
	SIM_CMD='$(SIM_CMD)' SIM_RANDOM_START='$(SIM_RANDOM_START)' POWERUP_BUILD=$(ECO_DIR)/powerup/patched \
	  tests/powerup/run.sh $(ECO_SRC)/design.json
	SIM_CMD='$(SIM_CMD)' SIM_RANDOM_START='$(SIM_RANDOM_START)' POWERUP_BUILD=$(ECO_DIR)/powerup/released \
	  tests/powerup/run.sh design.json --expect-fail

# the surviving mutants of sign-off's draw, each in rtl/ of a scratch copy with the ECO's
# patches on top, against the freeze check of the patched copy
.PHONY: eco-mutant-checks
eco-mutant-checks:
	MUTANT_BUILD=$(ECO_DIR)/mutants MUTANT_DESIGN=eco FREEZE_THREADS=$(THREADS) tests/mutants/run.sh
