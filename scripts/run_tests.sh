#!/usr/bin/env bash
# one line a step, the log of each under $BUILD/test, and a closing count
set -u
cd "$(dirname "$0")/.."
BUILD=${BUILD:-build}
THREADS=${THREADS:-4}
logs=$BUILD/test
mkdir -p "$logs"
passed=0
failed=0
lanes=$BUILD/test/lanes
rm -rf "$lanes"
mkdir -p "$lanes"

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$logs/$name.log" 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)"
    passed=$((passed + 1))
  else
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $logs/$name.log:"
    tail -n 25 "$logs/$name.log" | sed 's/^/    /'
    failed=$((failed + 1))
  fi
}

# reference model and cases
step model python3 -m unittest discover -s model
step cases python3 model/gen_cases.py --check
# the bench's cases are the folders with input streams; gen_cases.py --check holds their list
step case_results python3 model/rce_model.py $(dirname tests/cases/*/orig.hex)

# the sign-off configurations of both layouts, copied to point into another build folder
config=$(make -s --no-print-directory BUILD="$BUILD" signoff-config)
tall_config=$(make -s --no-print-directory BUILD="$BUILD" tall-signoff-config)

# three lanes side by side, since the function checks and the two layouts touch different files;
# each prints its lines when all are done, and the counts add up. The tall layout takes the fast
# grade's synthesized netlist, so its lane waits for the fast grade's placement
function_lane() {
  # testbench, coverage and mutants on the RTL
  step function signoff run "$config" --only lock,design,bench,coverage,mutants -j "$THREADS" --out "$BUILD/signoff/function"
  step bench make BUILD="$BUILD" THREADS="$THREADS" bench
  step freeze make BUILD="$BUILD" THREADS="$THREADS" freeze-check
  step reset_x make BUILD="$BUILD" reset-xcheck

  # the counter proof and the power-up starts on rtl/, each with a fault copy on which it must fail
  step counters_proof make BUILD="$BUILD" counters-proof
  step counters_fault make BUILD="$BUILD" counters-proof-fault
  step powerup make BUILD="$BUILD" THREADS="$THREADS" powerup
  step powerup_fault make BUILD="$BUILD" THREADS="$THREADS" powerup-fault

  # the flag proof, with the fault copies on which it must fail
  step flags_proof make BUILD="$BUILD" flags-proof
  step flags_faults make BUILD="$BUILD" flags-proof-faults

  # the hold ECO's correlation check on its failing case
  step hold_correlation_fault make BUILD="$BUILD" hold-correlation-fault
}

layout_lane() {
  # flow through global placement
  step place make BUILD="$BUILD" THREADS="$THREADS" place
  touch "$lanes/synthesized"
  step place_checks make BUILD="$BUILD" check-place
  step spare_faults make BUILD="$BUILD" check-spares-fault
  step floorplan make BUILD="$BUILD" check-floorplan
  step equivalence make BUILD="$BUILD" THREADS="$THREADS" equiv-place
  step early signoff run "$config" --early "$BUILD/place.def" -j "$THREADS" --out "$BUILD/signoff/early"
  step formal make BUILD="$BUILD" formal
}

tall_lane() {
  local waited=0
  while [ ! -e "$lanes/synthesized" ] && [ "$waited" -lt 1800 ]; do
    sleep 5
    waited=$((waited + 5))
  done
  step tall_place make BUILD="$BUILD" THREADS="$THREADS" tall-place
  step tall_floorplan make BUILD="$BUILD" tall-check-floorplan
  step floorplan_faults make BUILD="$BUILD" check-floorplan-fault
  step tall_equivalence make BUILD="$BUILD" THREADS="$THREADS" tall-equiv-place
  step tall_early signoff run "$tall_config" --early "$BUILD/tall/place.def" -j "$THREADS" --out "$BUILD/tall/signoff/early"
}

for lane in function layout tall; do
  (
    passed=0
    failed=0
    ${lane}_lane > "$lanes/$lane.out"
    echo "$passed $failed" > "$lanes/$lane.count"
  ) &
done
wait

for lane in function layout tall; do
  cat "$lanes/$lane.out"
  if [ ! -s "$lanes/$lane.count" ]; then
    echo "FAIL the $lane lane ended without its count"
    failed=$((failed + 1))
    continue
  fi
  read -r lane_passed lane_failed < "$lanes/$lane.count"
  passed=$((passed + lane_passed))
  failed=$((failed + lane_failed))
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
