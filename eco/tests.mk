# the project's checks on the patched copy of release 1.4

# The power-up and freeze scripts read design.json from the folder that they run in and the
# files that it names from there. This folder holds the copy's rtl/, tb/ and model/ under
# those names, the project's tests/, and a design description with the paths as they are.
ECO_ROOT = $(ECO_DIR)/root

$(STAMPS)/eco-root-$(ECO_SRC_HASH): $(STAMPS)/eco-src-$(ECO_SRC_HASH) $(call missing,$(ECO_ROOT)/design.json)
	rm -rf $(ECO_ROOT)
	mkdir -p $(ECO_ROOT)
	ln -s $(abspath $(ECO_SRC))/rtl $(abspath $(ECO_SRC))/tb $(abspath $(ECO_SRC))/model $(CURDIR)/tests $(ECO_ROOT)/
	python3 eco/design.py design.json $(ECO_SRC) --local -o $(ECO_ROOT)/design.json
	rm -f $(STAMPS)/eco-root-*
	touch $@

.PHONY: eco-model eco-formal eco-formal-faults eco-powerup eco-freeze-check

# unit tests of the patched model, and the cases against its generator and its recoloring
eco-model: $(STAMPS)/eco-src-$(ECO_SRC_HASH)
	python3 -m unittest discover -s $(ECO_SRC)/model
	python3 $(ECO_SRC)/model/gen_cases.py --out tests/cases --check
	python3 $(ECO_SRC)/model/rce_model.py tests/cases/*/

# the flag proof, and the proof of the counters, on the patched register file
eco-formal: $(STAMPS)/eco-src-$(ECO_SRC_HASH)
	FORMAL_BUILD=$(ECO_DIR)/formal/flags tests/formal/flags.sh $(ECO_SRC)/rtl
	FORMAL_BUILD=$(ECO_DIR)/formal/counters tests/formal/errors.sh $(ECO_SRC)/rtl

# each fault patch applied to a scratch copy of the patched RTL, on which the flag proof must fail
# as flags.sh expects for that fault
define eco_fault_copy
rm -rf $(ECO_DIR)/faults/$(1)
mkdir -p $(ECO_DIR)/faults/$(1)
cp -r $(ECO_SRC)/rtl $(ECO_DIR)/faults/$(1)/
patch -d $(ECO_DIR)/faults/$(1) -p1 --batch --forward --no-backup-if-mismatch < tests/faults/$(1).patch
endef

eco-formal-faults: $(STAMPS)/eco-src-$(ECO_SRC_HASH)
	$(call eco_fault_copy,flags_from_pulse)
	FORMAL_BUILD=$(ECO_DIR)/formal/flags_from_pulse tests/formal/flags.sh $(ECO_DIR)/faults/flags_from_pulse/rtl flags_from_pulse
	$(call eco_fault_copy,flags_swapped)
	FORMAL_BUILD=$(ECO_DIR)/formal/flags_swapped tests/formal/flags.sh $(ECO_DIR)/faults/flags_swapped/rtl flags_swapped

# the patched bench's idle run from random power-up states of the patched RTL
eco-powerup: $(STAMPS)/eco-root-$(ECO_SRC_HASH)
	cd $(ECO_ROOT) && POWERUP_BUILD=$(abspath $(ECO_DIR))/powerup $(POWERUP_RUN) rtl

eco-freeze-check: $(STAMPS)/eco-root-$(ECO_SRC_HASH)
	cd $(ECO_ROOT) && FREEZE_BUILD=$(abspath $(ECO_DIR))/freeze FREEZE_THREADS=$(THREADS) tests/freeze/run.sh
