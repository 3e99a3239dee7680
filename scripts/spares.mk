# the spare cell plan (specification, section Spare cells)
# check-spares-place holds the placed layout to the plan and runs with the placement checks;
# check-spares holds the final layout to it among the project checks; check-spares-fault
# feeds the check bad layouts, each of which it must fail
SPARE_MAX_DISTANCE_UM = 30
SPARE_CHECK = LEFS='$(LEFS)' SPARE_PREFIX=spare_ $(CHECK_OPENROAD) scripts/check_spares.tcl
SPARE_JUDGE = python3 scripts/check_spares.py --config flow/config.mk --max-distance $(SPARE_MAX_DISTANCE_UM)
SPARE_FAULTS = moved_into_macro tie_opened missing_cell

.PHONY: check-spares check-spares-place check-spares-fault

check-spares-place: place
	mkdir -p $(BUILD)/spares
	set -o pipefail; DEF=$(BUILD)/place.def DUMP=$(BUILD)/spares/place.txt $(SPARE_CHECK) 2>&1 | grep -v $(CHECK_QUIET)
	$(SPARE_JUDGE) --dump $(BUILD)/spares/place.txt --report $(BUILD)/spares/place_islands.txt

check-spares:
	mkdir -p $(CHECKS_DIR)
	set -o pipefail; DEF=$(CHECK_DEF) DUMP=$(CHECKS_DIR)/spares.txt $(SPARE_CHECK) 2>&1 | grep -v $(CHECK_QUIET)
	set -o pipefail; $(SPARE_JUDGE) --dump $(CHECKS_DIR)/spares.txt --report $(CHECKS_DIR)/spare_islands.txt \
	  | tee $(CHECKS_DIR)/spares.log

# each fault is a copy of the placed DEF with one planted error; the check must fail on each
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
	exit $$status

check-place: check-spares-place
CHECK_TARGETS += check-spares
