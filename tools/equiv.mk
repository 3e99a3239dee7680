# equivalence with the RTL
# the routed netlist may come from another build folder (FINAL_NETLIST), but the hints are the
# stages of this folder's synthesis, and they only guide the proof if the netlist came from it
EQUIV_DIR = $(BUILD)/equiv
FINAL_NETLIST ?= $(BUILD)/final/$(TOP).v
SYNTH_STAGES = $(SYNTH_DIR)/stages
EQUIV_CLOCKS := $(shell python3 -c 'import json; print(" ".join(clock["port"] for clock in json.load(open("design.json"))["clocks"]))')
EQUIV_REMOVED_PORTS = scan_out
EQUIV_LIBS = $(SS_LIBS) $(MACRO_LIBS)
EQUIV_BUDGET_S ?= 300

empty =
space = $(empty) $(empty)
comma = ,
quoted_list = $(subst $(space),$(comma)$(space),$(strip $(foreach item,$(1),'$(item)')))

.PHONY: equiv-place equiv-final

# one job, $(1) its name, $(2) the netlist, and $(3) the RTL and $(4) the synthesis stages if not
# the design's, and $(5) more options of the netlist copy
# eqcheck refuses a path through a symbolic link and inputs in its own folder, so it runs in the
# real path of the job folder and reads everything from inputs/ below it. Listing both clocks
# needs control_rule off, which leaves pulses on clocks and resets and the crossings unchecked.
# Only exit 0 passes. Exit 1 is a difference, 2 no answer within the budget, and 3 to 5 a refused
# input or a crash.
define equiv_job
rm -rf $(EQUIV_DIR)/$(1)
mkdir -p $(EQUIV_DIR)/$(1)/inputs
test -s $(2) || { echo "equivalence $(1): no netlist $(2)"; exit 1; }
test -n "$(EQUIV_CLOCKS)" || { echo "equivalence $(1): no clocks in design.json"; exit 1; }
test -s $(or $(4),$(SYNTH_STAGES))/hints.lec || { echo "equivalence $(1): no synthesis stages in $(or $(4),$(SYNTH_STAGES))"; exit 1; }
realpath -e $(EQUIV_LIBS) > /dev/null
$(SYNTH_EXE) ref --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) \
  --findings $(EQUIV_DIR)/$(1)/inputs/findings.txt -o $(EQUIV_DIR)/$(1)/inputs/reference.v $(or $(3),$(RTL_FILES))
python3 scripts/strip_netlist.py --top $(TOP) $(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) $(5) \
  $(2) $(EQUIV_DIR)/$(1)/inputs/netlist.v
cp -r $(or $(4),$(SYNTH_STAGES)) $(EQUIV_DIR)/$(1)/inputs/stages
printf '%s\n' \
  "input_paths:" \
  "  - ['inputs/reference.v', 'inputs/reference.v.boxes']" \
  "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']" \
  "verilog_design1_top: '$(TOP)'" \
  "verilog_design2_top: '$(TOP)'" \
  "liberty_files: [$(call quoted_list,$(realpath $(EQUIV_LIBS)))]" \
  "mode: replace" \
  "golden_x: free" \
  "coarse_cells: true" \
  "clock: [$(call quoted_list,$(EQUIV_CLOCKS))]" \
  "control_rule: off" \
  "constants: {scan_en: 0}" \
  "no_guess: true" \
  "hints: ['inputs/stages']" \
  "threads: $(THREADS)" \
  "budget_wall_s: $(EQUIV_BUDGET_S)" \
  "report_json: 'report.json'" \
  "log_file: 'eqcheck.log'" > $(EQUIV_DIR)/$(1)/job.yaml
cd $$(realpath -e $(EQUIV_DIR)/$(1)) || exit 1; \
  $(EQUIV_CMD) job.yaml > eqcheck.out 2>&1; status=$$?; \
  grep -h 'Verdict:' eqcheck.out || tail -20 eqcheck.out; \
  verdict=$$(python3 -c 'import json; report = json.load(open("report.json")); print(report["verdict"], round(report["resources"]["wall_s"]), "s")' 2>&1); \
  echo "equivalence $(1): exit $$status, $$verdict"; \
  test $$status -eq 0 || exit $$status; \
  case "$$verdict" in "EQUIVALENT "*) ;; *) exit 1;; esac
endef

equiv-place: place
	DATABASE=$(RESULTS)/3_place.odb NETLIST=$(abspath $(BUILD))/place.v $(PNR_CMD) scripts/write_netlist.tcl
	$(call equiv_job,place,$(BUILD)/place.v)

equiv-final: synth
	$(call equiv_job,final,$(FINAL_NETLIST))
