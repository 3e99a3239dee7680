# the hand-off abstract against the routed layout

ABSTRACT_LEF ?= $(HANDOFF_DIR)/$(TOP).lef
CHECK_DEF ?= $(BUILD)/final/$(TOP).def
CHECKS_DIR ?= $(BUILD)/checks
TECH_LEF = $(filter %/asap7_tech_1x_201209.lef,$(LEFS))
ABSTRACT_SIGNAL_LAYERS = M1,M2,M3,M4,M5,M6,M7
ABSTRACT_POWER_LAYER = M9

# the tall derivative gets its views once its layout is closed
ifeq ($(LAYOUT),fast)
CHECK_TARGETS += check-abstract
endif
.PHONY: check-abstract

check-abstract:
	mkdir -p $(CHECKS_DIR)
	set -o pipefail; python3 scripts/check_abstract.py --lef $(ABSTRACT_LEF) --def $(CHECK_DEF) --tech-lef $(TECH_LEF) \
	  --power-layer $(ABSTRACT_POWER_LAYER) --signal-layers $(ABSTRACT_SIGNAL_LAYERS) | tee $(CHECKS_DIR)/abstract.log
