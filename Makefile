# the layout (flow/config.mk): fast, the fast grade of release 1.5, builds in build/; tall, its
# tall derivative, builds in build/tall/ and takes the fast grade's synthesized netlist. The
# targets tall-<target> and fast-<target> run <target> for one layout
LAYOUT ?= fast
ifeq ($(LAYOUT),fast)
BUILD ?= build
BUILD_ROOT = $(BUILD)
else ifeq ($(LAYOUT),tall)
BUILD_ROOT ?= build
BUILD ?= $(BUILD_ROOT)/tall
else
$(error LAYOUT is fast or tall, not $(LAYOUT))
endif
LAYOUT_CONFIG = flow/$(LAYOUT).mk
FLOW_CONFIG = flow/config.mk $(LAYOUT_CONFIG)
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
corner_libs = $(foreach vt,LVT SLVT,$(addprefix $(LIB_DIR)/asap7sc7p5t_,AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)) \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_$(1)_nldm_220122.lib.gz
SS_LIBS = $(call corner_libs,SS)
MACROS = fakeram_256x64 fakeram7_256x34 fakeram_256x128
MACRO_LIBS = $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
# DFFHQx4 has no scan twin, RVT serves only as the port driver of the constraints, and scan flops,
# clock gates, latches and flops with an asynchronous reset or a falling edge are never inferred
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFASRHQN* DFFL* DHL* DLL* *_ASAP7_75t_R
# plain fillers close the rows after routing; decap cells would bring new M1 beside routed wires
FILL = $(foreach vt,L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))

# content stamps
# a stage runs again when the content of its inputs or settings changes, whatever the file dates
STAMPS = $(BUILD)/stamps
SYNTH_STAMPS = $(BUILD_ROOT)/stamps
hash = $(shell (cat $(1); echo '$(2)') | sha256sum | cut -c1-16)
TOOL_VERSIONS := $(shell $(SYNTH_EXE) --version; $(PNR_EXE) --version)

SYNTH_DIR = $(BUILD_ROOT)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(TOP).v
SYNTH_HASH := $(call hash,$(RTL_FILES) $(TOOLS_DIR)/synth.tcl $(TOOLS_DIR)/tools.mk $(FUNC_SDC),$(DONT_USE) $(SS_LIBS) $(MACRO_LIBS) $(LEFS) $(THREADS) $(TOOL_VERSIONS))

PNR_DIR = $(abspath $(BUILD)/pnr)
RESULTS = $(PNR_DIR)/results/asap7/$(TOP)/base
FLOORPLAN_HASH := $(call hash,$(FLOW_CONFIG) flow/floorplan.tcl flow/pins.tcl $(wildcard flow/pin_positions*.txt) flow/macros.tcl flow/taps.tcl flow/spares.tcl flow/pdn.tcl \
  flow/scan.tcl flow/grt.tcl scripts/write_def.tcl $(FUNC_SDC),$(SYNTH_HASH))
PLACE_HASH := $(call hash,$(FLOW_CONFIG) flow/sizing.tcl flow/scan.tcl flow/stall_flags.tcl scripts/write_def.tcl $(FUNC_SDC),$(FLOORPLAN_HASH))
CTS_HASH := $(call hash,flow/cts.mk flow/cts.tcl flow/repair.tcl flow/clock_trunk.tcl flow/sram_clock.tcl flow/port_clock.tcl flow/scan_order.tcl \
  flow/hold_cells.tcl $(FUNC_SDC),$(PLACE_HASH))
GRT_HASH := $(call hash,$(FLOW_CONFIG) flow/grt_repair.tcl flow/hold_cells.tcl,$(CTS_HASH))
ROUTE_HASH := $(call hash,$(FLOW_CONFIG) flow/hold_eco.tcl flow/extract.tcl,$(FILL) $(GRT_HASH) $(shell openroad -version))
FINAL_HASH := $(call hash,flow/finish.mk flow/final_report.tcl,$(ROUTE_HASH))
FINAL_DIR = $(BUILD)/final

# the flow
# the platform overwrites DONT_USE_CELLS and adds its decap cells to FILL_CELLS, so both are given here
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) LAYOUT=$(LAYOUT) FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(PNR_DIR) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) \
  DONT_USE_CELLS='$(DONT_USE)' FILL_CELLS='$(FILL)'

.PHONY: signoff-config outline timing-cts timing-layout synth floorplan place cts grt route final hold-breakdown handoff handoff-reports signoff signoff-timing project-checks check-floorplan picture layout-picture timing-place clean FORCE

synth: $(SYNTH_STAMPS)/synth-$(SYNTH_HASH)
floorplan: $(STAMPS)/floorplan-$(FLOORPLAN_HASH)
place: $(STAMPS)/place-$(PLACE_HASH)
cts: $(STAMPS)/cts-$(CTS_HASH)
grt: $(STAMPS)/grt-$(GRT_HASH)
route: $(STAMPS)/route-$(ROUTE_HASH)
final: $(STAMPS)/final-$(FINAL_HASH)

# a stamp whose result has gone is stale too
missing = $(if $(wildcard $(1)),,FORCE)
FORCE:

$(SYNTH_STAMPS)/synth-$(SYNTH_HASH): $(call missing,$(SYNTH_NETLIST))
	mkdir -p $(SYNTH_DIR) $(SYNTH_STAMPS)
	SYNTH_TOP=$(TOP) SYNTH_NETLIST=$(SYNTH_NETLIST) SYNTH_REPORTS=$(SYNTH_DIR)/reports \
	SYNTH_THREADS=$(THREADS) SYNTH_DONT_USE='$(DONT_USE)' SYNTH_LIBS='$(SS_LIBS)' \
	SYNTH_MACRO_LIBS='$(MACRO_LIBS)' SYNTH_LEFS='$(LEFS)' SYNTH_FILES='$(RTL_FILES)' \
	SYNTH_SDC=$(FUNC_SDC) TMPDIR=/tmp $(SYNTH_CMD) 2>&1 | tee $(SYNTH_DIR)/synth.log; exit $${PIPESTATUS[0]}
	rm -f $(SYNTH_STAMPS)/synth-*
	touch $@

# the scan swap in the floorplan step replaces every flop, which leaves the constraints that
# name flop pins pointing at gone instances, so the next steps read the project's file afresh
$(STAMPS)/floorplan-$(FLOORPLAN_HASH): $(SYNTH_STAMPS)/synth-$(SYNTH_HASH) $(call missing,$(RESULTS)/2_floorplan.odb)
	mkdir -p $(RESULTS)
	cp $(SYNTH_NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-2_1_floorplan
	cp $(FUNC_SDC) $(RESULTS)/2_1_floorplan.sdc
	$(ORFS) do-2_2_floorplan_macro do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
	DATABASE=$(RESULTS)/2_floorplan.odb DEF=$(abspath $(BUILD))/floorplan.def $(PNR_CMD) scripts/write_def.tcl
	rm -f $(STAMPS)/floorplan-*
	mkdir -p $(STAMPS)
	touch $@

$(STAMPS)/place-$(PLACE_HASH): $(STAMPS)/floorplan-$(FLOORPLAN_HASH) $(call missing,$(RESULTS)/3_place.odb)
	$(ORFS) do-place
	DATABASE=$(RESULTS)/3_place.odb DEF=$(abspath $(BUILD))/place.def $(PNR_CMD) scripts/write_def.tcl
	rm -f $(STAMPS)/place-*
	touch $@

# the tree and the repair after it, in one step
$(STAMPS)/cts-$(CTS_HASH): $(STAMPS)/place-$(PLACE_HASH) $(call missing,$(RESULTS)/4_cts.odb)
	$(ORFS) do-cts
	DATABASE=$(RESULTS)/4_cts.odb DEF=$(abspath $(BUILD))/cts.def $(PNR_CMD) scripts/write_def.tcl
	rm -f $(STAMPS)/cts-*
	touch $@

$(STAMPS)/grt-$(GRT_HASH): $(STAMPS)/cts-$(CTS_HASH) $(call missing,$(RESULTS)/5_1_grt.odb)
	$(ORFS) do-5_1_grt
	rm -f $(STAMPS)/grt-*
	touch $@

# the hold ECO on the routed and filled database writes it back as 5_route.odb
$(STAMPS)/route-$(ROUTE_HASH): $(STAMPS)/grt-$(GRT_HASH) $(call missing,$(RESULTS)/5_route.odb)
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(ORFS) RUN_SCRIPT=$(abspath flow/hold_eco.tcl) RUN_LOG_NAME_STEM=5_4_hold_eco run
	rm -f $(STAMPS)/route-*
	touch $@

# the final database, DEF, netlist and GDS; the DEF and GDS go where sign-off reads them
$(STAMPS)/final-$(FINAL_HASH): $(STAMPS)/route-$(ROUTE_HASH) $(call missing,$(FINAL_DIR)/$(TOP).gds)
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	mkdir -p $(FINAL_DIR)
	cp $(RESULTS)/6_final.def $(FINAL_DIR)/$(TOP).def
	cp $(RESULTS)/6_final.v $(FINAL_DIR)/$(TOP).v
	cp $(RESULTS)/6_final.spef $(FINAL_DIR)/$(TOP).spef
	cp $(RESULTS)/6_final.gds $(FINAL_DIR)/$(TOP).gds
	rm -f $(STAMPS)/final-*
	touch $@

include scripts/handoff.mk

# sign-off
# main builds the fast grade at 800 ps of release 1.5 and its tall derivative; release 1.4, the
# 943 ps grade, is rebuilt at its own commit. Sign-off reads the files that a configuration names
# under build/, so another build folder gets copies of the configurations that point there.
SIGNOFF_NAME = $(TOP)-$(LAYOUT)
ifeq ($(BUILD_ROOT),build)
SIGNOFF_CONFIG = signoff/$(SIGNOFF_NAME).toml
else
SIGNOFF_CONFIG = $(BUILD)/$(SIGNOFF_NAME).toml
$(BUILD)/%.toml: signoff/%.toml
	mkdir -p $(BUILD)
	sed -e 's#"build/#"$(BUILD_ROOT)/#g' $< > $@
endif

signoff-config: $(SIGNOFF_CONFIG)
	@echo $(SIGNOFF_CONFIG)

# the targets of one layout
fast-%:
	@$(MAKE) --no-print-directory LAYOUT=fast BUILD=$(BUILD_ROOT) $*
tall-%:
	@$(MAKE) --no-print-directory LAYOUT=tall BUILD_ROOT=$(BUILD_ROOT) BUILD=$(BUILD_ROOT)/tall $*

# a full sign-off of both layouts, each from nothing: the flow to GDS, sign-off, the hand-off
# views (the fast grade's; the tall derivative's follow once its layout is closed) and the
# project's checks whatever the verdict; SIGNOFF_FLAGS=--record writes the figures to
# runs/signoff.csv. signoff-fast and signoff-tall take one layout
SIGNOFF_FLAGS ?=
.PHONY: signoff-fast signoff-tall layout-signoff
signoff:
	$(MAKE) signoff-fast; fast=$$?; \
	$(MAKE) signoff-tall; tall=$$?; \
	exit $$(( fast || tall ))
signoff-fast:
	$(MAKE) LAYOUT=fast BUILD=$(BUILD_ROOT) layout-signoff
signoff-tall:
	$(MAKE) LAYOUT=tall BUILD_ROOT=$(BUILD_ROOT) BUILD=$(BUILD_ROOT)/tall layout-signoff
layout-signoff:
	$(MAKE) clean
	$(MAKE) final $(SIGNOFF_CONFIG)
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) -j $(THREADS) --out $(BUILD)/signoff/full; verdict=$$?; \
	$(if $(filter fast,$(LAYOUT)),$(MAKE) handoff handoff-reports;) \
	$(MAKE) project-checks; checks=$$?; \
	exit $$(( verdict || checks ))

signoff-timing: final $(SIGNOFF_CONFIG)
	signoff run $(SIGNOFF_CONFIG) --only slack,electrical,clocks -j $(THREADS) --out $(BUILD)/signoff/timing

# the tall derivative shares the synthesized netlist, which the fast grade's clean removes
clean:
	rm -rf $(STAMPS) $(if $(filter fast,$(LAYOUT)),$(SYNTH_DIR)) $(PNR_DIR) $(FINAL_DIR) $(HANDOFF_DIR)

# reports
SLOW_LIBS = $(SS_LIBS) $(MACRO_LIBS)
timing-place: place
	mkdir -p $(BUILD)/reports
	DATABASE=$(RESULTS)/3_place.odb SDC=$(FUNC_SDC) SLOW_LIBS='$(SLOW_LIBS)' PLATFORM_DIR=$(PLATFORM_DIR) \
	REPORT=$(BUILD)/reports/place_setup.rpt PATH_COUNT=40 $(PNR_CMD) scripts/report_timing.tcl
	python3 scripts/path_summary.py $(BUILD)/reports/place_setup.rpt | tee $(BUILD)/reports/place_paths.txt

# setup at SS after the tree, before and after its repair, with every failing endpoint sorted
# into the path classes of the specification (section Fast grade)
TIMING_CTS_PATHS = 5000
timing-cts: cts
	mkdir -p $(BUILD)/reports
	set -e; for stage in 4_1_before_repair 4_cts; do \
	  DATABASE=$(RESULTS)/$$stage.odb SDC=$(FUNC_SDC) SLOW_LIBS='$(SLOW_LIBS)' PLATFORM_DIR=$(PLATFORM_DIR) \
	  CLOCK_TREE_BUILT=1 PATH_COUNT=$(TIMING_CTS_PATHS) REPORT=$(BUILD)/reports/$${stage}_setup.rpt \
	  $(PNR_CMD) scripts/report_timing.tcl > $(BUILD)/reports/$${stage}_setup.log 2>&1; \
	  python3 scripts/path_classes.py $(BUILD)/reports/$${stage}_setup.rpt | tee $(BUILD)/reports/$${stage}_classes.txt; \
	done

# the classes of paths that a floorplan moves (Cf reads, window fills, retire writes, query
# broadcast, stall flags, ports, clock gate enables), each with its worst slack and failing ends,
# after the tree before and after its repair
timing-layout: cts
	mkdir -p $(BUILD)/reports
	set -e; for stage in 4_1_before_repair 4_cts; do \
	  DATABASE=$(RESULTS)/$$stage.odb SDC=$(FUNC_SDC) SLOW_LIBS='$(SLOW_LIBS)' PLATFORM_DIR=$(PLATFORM_DIR) \
	  CLOCK_TREE_BUILT=1 REPORT=$(BUILD)/reports/$${stage}_layout_paths.txt \
	  $(PNR_CMD) scripts/layout_paths.tcl > $(BUILD)/reports/$${stage}_layout_paths.log 2>&1; \
	  echo "== $$stage"; cat $(BUILD)/reports/$${stage}_layout_paths.txt; \
	done

picture: place
	DEF=$(abspath $(BUILD))/place.def LEFS='$(LEFS)' IMAGE=$(abspath $(BUILD))/placed.png \
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/picture.tcl

# the README's picture of the block: the whole die with the spare islands boxed
LAYOUT_PICTURE = doc/layout$(if $(filter tall,$(LAYOUT)),_tall).jpg
layout-picture: final
	DEF=$(abspath $(FINAL_DIR))/$(TOP).def LEFS='$(LEFS)' IMAGE=$(abspath $(BUILD))/layout.png RESOLUTION=0.2 \
	LAYERS='M4 M5 M6 M7 M9' QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/picture.tcl
	python3 scripts/mark_islands.py --def $(FINAL_DIR)/$(TOP).def --resolution 0.2 $(BUILD)/layout.png $(BUILD)/layout_islands.png
	convert $(BUILD)/layout_islands.png -resize $(if $(filter tall,$(LAYOUT)),450x,720x) -quality 80 $(LAYOUT_PICTURE)

# hold need by class: each endpoint's hold slack at the fast corner before repair, and the hold
# buffers of the finished layout by the endpoints that they serve; it reads the databases that
# stand in the build folder and builds nothing (HOLD_PRE_DB names another database before repair)
FAST_LIBS = $(call corner_libs,FF) $(MACRO_LIBS)
HOLD_PRE_DB ?= $(RESULTS)/4_1_before_repair.odb
HOLD_MARGIN = $(shell sed -n 's/^export HOLD_SLACK_MARGIN = //p' flow/cts.mk)
hold-breakdown:
	mkdir -p $(BUILD)/reports
	PRE_DB=$(HOLD_PRE_DB) FAST_LIBS='$(FAST_LIBS)' SDC=$(FUNC_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
	  ENDPOINTS=$(BUILD)/reports/hold_endpoints.tsv $(PNR_CMD) scripts/hold_breakdown.tcl
	FINAL_DB=$(RESULTS)/6_final.odb FAST_LIBS='$(FAST_LIBS)' PLATFORM_DIR=$(PLATFORM_DIR) \
	  BUFFERS=$(BUILD)/reports/hold_buffers.tsv $(PNR_CMD) scripts/hold_breakdown.tcl
	set -o pipefail; python3 scripts/hold_breakdown.py $(BUILD)/reports/hold_endpoints.tsv $(BUILD)/reports/hold_buffers.tsv \
	  $(HOLD_MARGIN) | tee $(BUILD)/reports/hold_breakdown.rst

# the outline that the floorplan derives from the synthesized netlist at the starting utilization
# and aspect ratio, with the FROZEN_CORE line that fixes it
outline: synth
	set -o pipefail; FLOW_CONFIG='$(FLOW_CONFIG)' LEFS='$(LEFS)' NETLIST=$(SYNTH_NETLIST) TOP=$(TOP) \
	  openroad -no_splash -exit scripts/outline.tcl 2>&1 | grep -v -e '^\[INFO' -e '^\[WARNING'

check-floorplan: place
	FLOW_CONFIG='$(FLOW_CONFIG)' LEFS='$(LEFS)' DEF=$(BUILD)/floorplan.def STAGE=floorplan \
	  openroad -no_splash -exit scripts/check_floorplan.tcl
	FLOW_CONFIG='$(FLOW_CONFIG)' LEFS='$(LEFS)' DEF=$(BUILD)/place.def STAGE=place \
	  openroad -no_splash -exit scripts/check_floorplan.tcl
include scripts/tests.mk

include $(TOOLS_DIR)/equiv.mk

# project checks
include scripts/checks.mk
include scripts/abstract.mk
include scripts/spares.mk
