BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
TOOLS_DIR = tools
THREADS ?= 4
SHELL = /bin/bash
.DEFAULT_GOAL = place

include $(TOOLS_DIR)/tools.mk

TOP = rce
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC = constraints/func.sdc

# libraries
# synthesis maps for the SS corner; LVT comes first and sets the flops, SLVT is allowed
SS_LIBS = $(foreach vt,LVT SLVT,$(addprefix $(LIB_DIR)/asap7sc7p5t_,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib SIMPLE_$(vt)_SS_nldm_211120.lib.gz)) \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
MACROS = fakeram_256x64 fakeram7_256x34 fakeram_256x128
MACRO_LIBS = $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
# DFFHQx4 has no scan twin, RVT serves only as the port driver of the constraints, and scan flops,
# clock gates, latches and flops with an asynchronous reset or a falling edge are never inferred
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFASRHQN* DFFL* DHL* DLL* *_ASAP7_75t_R

# content stamps
# a stage runs again when the content of its inputs or settings changes, whatever the file dates
STAMPS = $(BUILD)/stamps
hash = $(shell (cat $(1); echo '$(2)') | sha256sum | cut -c1-16)
TOOL_VERSIONS := $(shell $(SYNTH_EXE) --version; $(PNR_EXE) --version)

SYNTH_DIR = $(BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(TOP).v
SYNTH_HASH := $(call hash,$(RTL_FILES) $(TOOLS_DIR)/synth.tcl $(TOOLS_DIR)/tools.mk $(FUNC_SDC),$(DONT_USE) $(SS_LIBS) $(MACRO_LIBS) $(LEFS) $(THREADS) $(TOOL_VERSIONS))

PNR_DIR = $(abspath $(BUILD)/pnr)
RESULTS = $(PNR_DIR)/results/asap7/$(TOP)/base
FLOORPLAN_HASH := $(call hash,flow/config.mk flow/floorplan.tcl flow/pins.tcl flow/macros.tcl flow/taps.tcl flow/pdn.tcl \
  flow/scan.tcl scripts/write_def.tcl $(FUNC_SDC),$(SYNTH_HASH))
PLACE_HASH := $(call hash,flow/config.mk flow/scan.tcl scripts/write_def.tcl $(FUNC_SDC),$(FLOORPLAN_HASH))

# the flow
# the platform overwrites DONT_USE_CELLS, so it is given here
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(PNR_DIR) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) \
  DONT_USE_CELLS='$(DONT_USE)'

.PHONY: synth floorplan place check-floorplan picture timing-place clean FORCE

synth: $(STAMPS)/synth-$(SYNTH_HASH)
floorplan: $(STAMPS)/floorplan-$(FLOORPLAN_HASH)
place: $(STAMPS)/place-$(PLACE_HASH)

# a stamp whose result has gone is stale too
missing = $(if $(wildcard $(1)),,FORCE)
FORCE:

$(STAMPS)/synth-$(SYNTH_HASH): $(call missing,$(SYNTH_NETLIST))
	mkdir -p $(SYNTH_DIR) $(STAMPS)
	SYNTH_TOP=$(TOP) SYNTH_NETLIST=$(SYNTH_NETLIST) SYNTH_REPORTS=$(SYNTH_DIR)/reports \
	SYNTH_THREADS=$(THREADS) SYNTH_DONT_USE='$(DONT_USE)' SYNTH_LIBS='$(SS_LIBS)' \
	SYNTH_MACRO_LIBS='$(MACRO_LIBS)' SYNTH_LEFS='$(LEFS)' SYNTH_FILES='$(RTL_FILES)' \
	SYNTH_SDC=$(FUNC_SDC) TMPDIR=/tmp $(SYNTH_CMD) 2>&1 | tee $(SYNTH_DIR)/synth.log; exit $${PIPESTATUS[0]}
	rm -f $(STAMPS)/synth-*
	touch $@

# the scan swap in the floorplan step replaces every flop, which leaves the constraints that
# name flop pins pointing at gone instances, so the next steps read the project's file afresh
$(STAMPS)/floorplan-$(FLOORPLAN_HASH): $(STAMPS)/synth-$(SYNTH_HASH) $(call missing,$(RESULTS)/2_floorplan.odb)
	mkdir -p $(RESULTS)
	cp $(SYNTH_NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-2_1_floorplan
	cp $(FUNC_SDC) $(RESULTS)/2_1_floorplan.sdc
	$(ORFS) do-2_2_floorplan_macro do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
	DATABASE=$(RESULTS)/2_floorplan.odb DEF=$(abspath $(BUILD))/floorplan.def $(PNR_CMD) scripts/write_def.tcl
	rm -f $(STAMPS)/floorplan-*
	touch $@

$(STAMPS)/place-$(PLACE_HASH): $(STAMPS)/floorplan-$(FLOORPLAN_HASH) $(call missing,$(RESULTS)/3_place.odb)
	$(ORFS) do-place
	DATABASE=$(RESULTS)/3_place.odb DEF=$(abspath $(BUILD))/place.def $(PNR_CMD) scripts/write_def.tcl
	rm -f $(STAMPS)/place-*
	touch $@

clean:
	rm -rf $(STAMPS) $(SYNTH_DIR) $(PNR_DIR)

# reports
SLOW_LIBS = $(SS_LIBS) $(MACRO_LIBS)
timing-place: place
	mkdir -p $(BUILD)/reports
	DATABASE=$(RESULTS)/3_place.odb SDC=$(FUNC_SDC) SLOW_LIBS='$(SLOW_LIBS)' PLATFORM_DIR=$(PLATFORM_DIR) \
	REPORT=$(BUILD)/reports/place_setup.rpt $(PNR_CMD) scripts/report_timing.tcl
	python3 scripts/path_summary.py $(BUILD)/reports/place_setup.rpt | tee $(BUILD)/reports/place_paths.txt

picture: place
	DEF=$(abspath $(BUILD))/place.def LEFS='$(LEFS)' IMAGE=$(abspath $(BUILD))/placed.png \
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/picture.tcl

check-floorplan: place
	FLOW_CONFIG=flow/config.mk LEFS='$(LEFS)' DEF=$(BUILD)/floorplan.def STAGE=floorplan \
	  openroad -no_splash -exit scripts/check_floorplan.tcl
	FLOW_CONFIG=flow/config.mk LEFS='$(LEFS)' DEF=$(BUILD)/place.def STAGE=place \
	  openroad -no_splash -exit scripts/check_floorplan.tcl
