# the spare cell plan (specification, section Spare cells)
# check-spares-place holds the placed layout to the plan and runs with the placement checks;
# check-spares holds the final layout to it among the project checks; check-spares-fault
# feeds the check bad layouts, each of which it must fail
SPARE_MAX_DISTANCE_UM = 30
SPARE_CHECK = LEFS='$(LEFS)' SPARE_PREFIX=spare_ $(CHECK_OPENROAD) scripts/check_spares.tcl
SPARE_JUDGE = python3 scripts/check_spares.py $(foreach config,$(FLOW_CONFIG),--config $(config)) --max-distance $(SPARE_MAX_DISTANCE_UM)
SPARE_FAULTS = moved_into_macro tie_opened missing_cell flop_ungated flop_scan_tied gate_enable_tied spare_into_design

# the spares that an ECO took (for example SPARE_USED=eco/spares.txt) are held to that list and
# traced as chain members by the scan check; empty for a layout without an ECO
SPARE_USED ?=
SPARE_USED_OPTION = $(if $(SPARE_USED),--used $(SPARE_USED))
SPARE_ECO_FAULTS = used_left_tied unused_rewired unused_tie_taken

.PHONY: check-spares check-spares-place check-spares-fault

check-spares-place: place
	mkdir -p $(BUILD)/spares
	set -o pipefail; DEF=$(BUILD)/place.def DUMP=$(BUILD)/spares/place.txt $(SPARE_CHECK) 2>&1 | grep -v $(CHECK_QUIET)
	$(SPARE_JUDGE) --dump $(BUILD)/spares/place.txt --report $(BUILD)/spares/place_islands.txt

check-spares:
	mkdir -p $(CHECKS_DIR)
	set -o pipefail; DEF=$(CHECK_DEF) DUMP=$(CHECKS_DIR)/spares.txt $(SPARE_CHECK) 2>&1 | grep -v $(CHECK_QUIET)
	set -o pipefail; $(SPARE_JUDGE) --dump $(CHECKS_DIR)/spares.txt --report $(CHECKS_DIR)/spare_islands.txt \
	  $(SPARE_USED_OPTION) | tee $(CHECKS_DIR)/spares.log

# each fault is a copy of the placed DEF with one planted error; the check must fail on each.
# With SPARE_USED, the final layout of the ECO must pass first, and each of its faults must fail
# on the cell that it names
check-spares-fault: place
	mkdir -p $(BUILD)/spares/faults
	@status=0; \
	for fault in $(SPARE_FAULTS); do \
	  python3 tests/faults/spare_layout.py $$fault $(BUILD)/place.def $(BUILD)/spares/faults/$$fault.def || exit 1; \
	  DEF=$(BUILD)/spares/faults/$$fault.def DUMP=$(BUILD)/spares/faults/$$fault.txt $(SPARE_CHECK) > /dev/null 2>&1 || exit 1; \
	  if $(SPARE_JUDGE) --dump $(BUILD)/spares/faults/$$fault.txt > $(BUILD)/spares/faults/$$fault.log 2>&1; then \
	    echo "FAIL fault $$fault: the spare check passed"; status=1; \
	  else \
	    echo "caught fault $$fault: $$(grep -m1 '^FAIL' $(BUILD)/spares/faults/$$fault.log)"; \
	  fi; \
	done; \
	if [ -n "$(SPARE_USED)" ]; then \
	  DEF=$(CHECK_DEF) DUMP=$(BUILD)/spares/faults/eco.txt $(SPARE_CHECK) > /dev/null 2>&1 || exit 1; \
	  if ! $(SPARE_JUDGE) --dump $(BUILD)/spares/faults/eco.txt $(SPARE_USED_OPTION) > $(BUILD)/spares/faults/eco.log 2>&1; then \
	    echo "FAIL the spare check fails on $(CHECK_DEF) itself, so its faults prove nothing"; exit 1; \
	  fi; \
	  for fault in $(SPARE_ECO_FAULTS); do \
	    cell=$$(python3 tests/faults/spare_layout.py $$fault $(CHECK_DEF) $(BUILD)/spares/faults/$$fault.def $(SPARE_USED)) || exit 1; \
	    DEF=$(BUILD)/spares/faults/$$fault.def DUMP=$(BUILD)/spares/faults/$$fault.txt $(SPARE_CHECK) > /dev/null 2>&1 || exit 1; \
	    if $(SPARE_JUDGE) --dump $(BUILD)/spares/faults/$$fault.txt $(SPARE_USED_OPTION) > $(BUILD)/spares/faults/$$fault.log 2>&1; then \
	      echo "FAIL fault $$fault: the spare check passed"; status=1; \
	    elif ! grep -q "^FAIL .*$$cell" $(BUILD)/spares/faults/$$fault.log; then \
	      echo "FAIL fault $$fault: the spare check failed, but on no problem of $$cell"; status=1; \
	    else \
	      echo "caught fault $$fault: $$(grep -m1 "^FAIL .*$$cell" $(BUILD)/spares/faults/$$fault.log)"; \
	    fi; \
	  done; \
	fi; \
	exit $$status

check-place: check-spares-place
CHECK_TARGETS += check-spares
