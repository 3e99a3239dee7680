# hand-off views
# the views are written from the layout and the parasitics that sign-off timed, so make handoff
# needs a finished sign-off run and never rebuilds the layout; each timing model is written in
# a session of its own, because with several corners loaded a model takes the slow
# clock-to-output at the fast corner too

SIGNOFF_OUT ?= $(BUILD)/signoff/full
HANDOFF_DIR = $(BUILD)/handoff
VIEWS_WORK = $(BUILD)/views
VIEW_LIBERTY = $(BUILD)/liberty
VIEW_MODES = func shift
VIEW_CORNERS = slow:SS typical:TT fast:FF
VIEW_NAMES = $(foreach mode,$(VIEW_MODES),$(foreach view,$(VIEW_CORNERS),$(mode)_$(word 1,$(subst :, ,$(view)))))
SIGNOFF_CORNERS = $(foreach view,$(VIEW_CORNERS),$(word 2,$(subst :, ,$(view))))
STA_EXE ?= sta

HANDOFF_SCRIPTS = scripts/handoff.mk scripts/write_handoff_sdc.tcl scripts/write_views.tcl scripts/open_abstract.py
HANDOFF_HASH := $(call hash,$(HANDOFF_SCRIPTS) constraints/func.sdc constraints/shift.sdc \
  $(wildcard $(SIGNOFF_OUT)/report.json),$(FINAL_HASH) $(VIEW_CORNERS))
HANDOFF_FILES = $(addprefix $(HANDOFF_DIR)/$(TOP),.v .gds .lef $(VIEW_MODES:%=_%.sdc) \
  $(VIEW_NAMES:%=_%.lib) $(foreach view,$(VIEW_CORNERS),_$(word 1,$(subst :, ,$(view))).spef))

# the corner of a view name such as func_slow, and that corner's libraries
view_mode = $(word 1,$(subst _, ,$(1)))
view_corner = $(patsubst $(word 2,$(subst _, ,$(1))):%,%,$(filter $(word 2,$(subst _, ,$(1))):%,$(VIEW_CORNERS)))
view_libs = $(patsubst $(LIB_DIR)/asap7sc7p5t_SEQ_%,$(VIEW_LIBERTY)/asap7sc7p5t_SEQ_%,$(call corner_libs,$(1))) $(MACRO_LIBS)
VIEW_SEQ_LIBS = $(filter $(VIEW_LIBERTY)/%,$(foreach corner,$(SIGNOFF_CORNERS),$(call view_libs,$(corner))))

handoff: $(STAMPS)/handoff-$(HANDOFF_HASH)

# a stamp goes stale when any one of its files has gone
missing_any = $(if $(filter-out $(wildcard $(1)),$(1)),FORCE)

# clock gates
# the kit's clock gates pass CLK to GCLK under the condition "(ENA) + (!ENA * SE)", and with SE
# held at 1 the timer passes no clock through them; with the kit's views, shift mode read 0.826 ns
# of setup slack at SS against sign-off's 0.171 ns, so the views and their checks take copies
# without the condition, as sign-off does
$(VIEW_LIBERTY)/asap7sc7p5t_SEQ_%.lib: $(LIB_DIR)/asap7sc7p5t_SEQ_%.lib
	mkdir -p $(@D)
	grep -q 'when : "(ENA) + (!ENA \* SE)";' $< || { echo "$<: no clock gate arc with the expected condition"; exit 1; }
	sed '/when : "(ENA) + (!ENA \* SE)";/d' $< > $@.part
	mv $@.part $@

# inputs
# the layout and the constraints must be the ones that the sign-off run read
$(STAMPS)/handoff-inputs-$(HANDOFF_HASH): $(call missing,$(VIEWS_WORK))
	@test -s $(SIGNOFF_OUT)/report.json || { echo "handoff: $(SIGNOFF_OUT)/report.json is missing; run make signoff, or set SIGNOFF_OUT to a finished sign-off folder"; exit 1; }
	@for file in $(FINAL_DIR)/$(TOP).def $(FINAL_DIR)/$(TOP).gds $(FINAL_DIR)/$(TOP).v $(SIGNOFF_CORNERS:%=$(SIGNOFF_OUT)/parasitics/%.spef); do \
	  test -s $$file || { echo "handoff: $$file is missing"; exit 1; }; \
	done
	@for file in $(FINAL_DIR)/$(TOP).def $(FINAL_DIR)/$(TOP).gds constraints/func.sdc constraints/shift.sdc; do \
	  grep -q "\"$$(sha256sum < $$file | cut -c1-64)\"" $(SIGNOFF_OUT)/report.json || \
	    { echo "handoff: $$file differs from the one that the sign-off run in $(SIGNOFF_OUT) read"; exit 1; }; \
	done
	rm -rf $(VIEWS_WORK)
	mkdir -p $(VIEWS_WORK)/logs $(STAMPS)
	rm -f $(STAMPS)/handoff-inputs-*
	touch $@

# constraints that stand alone
# written after the SDC procedures have resolved the reference registers on the built tree
$(VIEWS_WORK)/$(TOP)_%.sdc: $(STAMPS)/handoff-inputs-$(HANDOFF_HASH) $(VIEW_SEQ_LIBS)
	MODE=$* SDC=constraints/$*.sdc CORNERS='$(SIGNOFF_CORNERS)' LEFS='$(LEFS)' DEF=$(FINAL_DIR)/$(TOP).def \
	$(foreach corner,$(SIGNOFF_CORNERS),LIBS_$(corner)='$(call view_libs,$(corner))' SPEF_$(corner)=$(SIGNOFF_OUT)/parasitics/$(corner).spef) \
	OUT=$@ $(PNR_CMD) -threads 1 scripts/write_handoff_sdc.tcl > $(VIEWS_WORK)/logs/sdc_$*.log 2>&1 || { tail $(VIEWS_WORK)/logs/sdc_$*.log; exit 1; }
	grep 'reference pins' $(VIEWS_WORK)/logs/sdc_$*.log

# the models' constraints leave out the port drivers, which a timing model would count into
# every arc
$(VIEWS_WORK)/views_%.sdc: $(VIEWS_WORK)/$(TOP)_%.sdc
	grep -v '^set_driving_cell' $< > $@

# timing models, one session each; the abstract comes with the first
$(VIEWS_WORK)/$(TOP)_%.lib: $(VIEW_MODES:%=$(VIEWS_WORK)/views_%.sdc) $(VIEW_SEQ_LIBS)
	LIBS='$(call view_libs,$(call view_corner,$*))' LEFS='$(LEFS)' DEF=$(FINAL_DIR)/$(TOP).def \
	SPEF=$(SIGNOFF_OUT)/parasitics/$(call view_corner,$*).spef SDC=$(VIEWS_WORK)/views_$(call view_mode,$*).sdc \
	LIBRARY_NAME=$(TOP)_$* MODEL=$@ \
	$(if $(filter $(firstword $(VIEW_NAMES)),$*),ABSTRACT=$(VIEWS_WORK)/$(TOP).lef) \
	$(PNR_CMD) -threads 1 scripts/write_views.tcl > $(VIEWS_WORK)/logs/model_$*.log 2>&1 || { tail $(VIEWS_WORK)/logs/model_$*.log; exit 1; }
	test -s $@

# the writer's abstract obstructs every layer over the whole outline, pins and M9 straps
# included, so its obstructions are dropped from M9 up and opened at each signal pin
$(STAMPS)/handoff-$(HANDOFF_HASH): $(STAMPS)/handoff-inputs-$(HANDOFF_HASH) $(call missing_any,$(HANDOFF_FILES))
	$(MAKE) --no-print-directory -j $(THREADS) $(VIEW_MODES:%=$(VIEWS_WORK)/$(TOP)_%.sdc)
	$(MAKE) --no-print-directory -j $(THREADS) $(VIEW_NAMES:%=$(VIEWS_WORK)/$(TOP)_%.lib)
	test -s $(VIEWS_WORK)/$(TOP).lef
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	cp $(FINAL_DIR)/$(TOP).gds $(FINAL_DIR)/$(TOP).v $(HANDOFF_DIR)/
	python3 scripts/open_abstract.py --lef $(VIEWS_WORK)/$(TOP).lef --tech-lef $(filter %/asap7_tech_1x_201209.lef,$(LEFS)) \
	  --power-layer M9 --out $(HANDOFF_DIR)/$(TOP).lef
	cp $(VIEW_MODES:%=$(VIEWS_WORK)/$(TOP)_%.sdc) $(VIEW_NAMES:%=$(VIEWS_WORK)/$(TOP)_%.lib) $(HANDOFF_DIR)/
	$(foreach view,$(VIEW_CORNERS),cp $(SIGNOFF_OUT)/parasitics/$(word 2,$(subst :, ,$(view))).spef $(HANDOFF_DIR)/$(TOP)_$(word 1,$(subst :, ,$(view))).spef;)
	$(MAKE) --no-print-directory handoff-reports
	rm -f $(STAMPS)/handoff-[0-9a-f]*
	touch $@

# sign-off's own timing and power reports go with the views
handoff-reports:
	mkdir -p $(HANDOFF_DIR)/reports
	cp $(SIGNOFF_OUT)/report.json $(HANDOFF_DIR)/reports/signoff.json
	for mode in func shift; do for corner in SS TT FF; do for kind in setup hold; do \
	  cp $(SIGNOFF_OUT)/timing/$$mode/$$corner/$$kind.rpt $(HANDOFF_DIR)/reports/$${kind}_$${mode}_$$corner.rpt; \
	done; done; done
	cp $(SIGNOFF_OUT)/power/power.log $(HANDOFF_DIR)/reports/power.log
	cp $(SIGNOFF_OUT)/power/instances.tsv $(HANDOFF_DIR)/reports/power_instances.tsv

# checks of the views
# the views are timed in plain OpenSTA from the hand-off files alone: the netlist, sign-off's
# parasitics, the standalone constraints and the timing models; CHECK_VIEWS points the checks
# at another copy of the views

HANDOFF_CHECKS = $(BUILD)/checks/handoff
CHECK_VIEWS ?= $(HANDOFF_DIR)
view_name = $(word 1,$(subst :, ,$(filter %:$(1),$(VIEW_CORNERS))))
STA_CMD = $(STA_EXE) -no_splash -threads 1 -exit

# sign-off's report gives slack to 1 fs; where a port path comes within 1 ps of the worst, the
# reference register's arrival may differ from sign-off's per-corner choice by a fraction of a ps
HANDOFF_EXACT_NS = 0.000001
HANDOFF_PORT_PS = 1.0

# rst_n and presetn reach only synchronizer first stages, under a maximum delay without clock
# latency and no hold check, which no Liberty arc can hold
MODEL_SKIP_PORTS = rst_n presetn

# the models came within 12.1 ps below and 1.4 ps above the flat port slack, both at the arcs
# of m_color_tready; a model from the wrong corner misses by tens of ps
MODEL_PESSIMISM_PS = 15.0
MODEL_OPTIMISM_PS = 2.0

# the tall derivative gets its views once its layout is closed
ifeq ($(LAYOUT),fast)
CHECK_TARGETS += check-handoff-timing check-handoff-models
endif
.PHONY: handoff-checks check-handoff-timing check-handoff-models
handoff-checks: check-handoff-timing check-handoff-models

$(HANDOFF_CHECKS)/timing/timing_%.txt: $(VIEW_SEQ_LIBS)
	LIBS='$(call view_libs,$(word 2,$(subst _, ,$*)))' NETLIST=$(CHECK_VIEWS)/$(TOP).v TOP=$(TOP) \
	SPEF=$(CHECK_VIEWS)/$(TOP)_$(call view_name,$(word 2,$(subst _, ,$*))).spef \
	SDC=$(CHECK_VIEWS)/$(TOP)_$(word 1,$(subst _, ,$*)).sdc RESULT=$@.part \
	$(STA_CMD) scripts/handoff_timing.tcl > $(@D)/$*.log 2>&1 || { tail $(@D)/$*.log; exit 1; }
	scripts/check_sta_log.sh $(@D)/$*.log
	mv $@.part $@

check-handoff-timing: handoff
	rm -rf $(HANDOFF_CHECKS)/timing
	mkdir -p $(HANDOFF_CHECKS)/timing
	$(MAKE) --no-print-directory -j $(THREADS) \
	  $(foreach mode,$(VIEW_MODES),$(SIGNOFF_CORNERS:%=$(HANDOFF_CHECKS)/timing/timing_$(mode)_%.txt))
	set -o pipefail; python3 scripts/compare_handoff_timing.py --report $(SIGNOFF_OUT)/report.json \
	  --results $(HANDOFF_CHECKS)/timing --sdc $(VIEW_MODES:%=$(CHECK_VIEWS)/$(TOP)_%.sdc) \
	  --modes $(VIEW_MODES) --corners $(SIGNOFF_CORNERS) --exact-ns $(HANDOFF_EXACT_NS) \
	  --port-ps $(HANDOFF_PORT_PS) | tee $(HANDOFF_CHECKS)/timing.txt
	$(if $(filter $(HANDOFF_DIR),$(CHECK_VIEWS)),mkdir -p $(HANDOFF_DIR)/reports && cp $(HANDOFF_CHECKS)/timing.txt $(HANDOFF_DIR)/reports/handoff_timing.txt)

# each model against flat timing of the netlist under the same constraints, at ideal ports
# and again behind the constraints' port driver
$(HANDOFF_CHECKS)/models/%.txt: $(VIEW_SEQ_LIBS)
	SIDE=$(word 3,$(subst _, ,$*)) LIBS='$(call view_libs,$(call view_corner,$*))' TOP=$(TOP) \
	NETLIST=$(CHECK_VIEWS)/$(TOP).v SPEF=$(CHECK_VIEWS)/$(TOP)_$(word 2,$(subst _, ,$*)).spef \
	SDC=$(CHECK_VIEWS)/$(TOP)_$(call view_mode,$*).sdc \
	MODEL=$(CHECK_VIEWS)/$(TOP)_$(call view_mode,$*)_$(word 2,$(subst _, ,$*)).lib \
	WORK=$(@D)/$* RESULT=$@.part $(STA_CMD) scripts/port_timing.tcl > $(@D)/$*.log 2>&1 || { tail $(@D)/$*.log; exit 1; }
	scripts/check_sta_log.sh $(@D)/$*.log
	mv $@.part $@

check-handoff-models: handoff
	rm -rf $(HANDOFF_CHECKS)/models
	mkdir -p $(VIEW_NAMES:%=$(HANDOFF_CHECKS)/models/%_model)
	@for view in $(VIEW_NAMES); do test -s $(CHECK_VIEWS)/$(TOP)_$$view.lib || { echo "no model $(CHECK_VIEWS)/$(TOP)_$$view.lib"; exit 1; }; done
	$(MAKE) --no-print-directory -j $(THREADS) \
	  $(foreach view,$(VIEW_NAMES),$(HANDOFF_CHECKS)/models/$(view)_flat.txt $(HANDOFF_CHECKS)/models/$(view)_model.txt)
	set -o pipefail; python3 scripts/compare_port_timing.py --results $(HANDOFF_CHECKS)/models \
	  --views $(VIEW_NAMES) --skip $(MODEL_SKIP_PORTS) --pessimism-ps $(MODEL_PESSIMISM_PS) \
	  --optimism-ps $(MODEL_OPTIMISM_PS) | tee $(HANDOFF_CHECKS)/models.txt
	$(if $(filter $(HANDOFF_DIR),$(CHECK_VIEWS)),mkdir -p $(HANDOFF_DIR)/reports && cp $(HANDOFF_CHECKS)/models.txt $(HANDOFF_DIR)/reports/handoff_models.txt)
