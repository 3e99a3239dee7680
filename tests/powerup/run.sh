#!/bin/bash
# runs from the project root: the bench's idle run from random power-up states of the design
# that a design description gives. Every start must pass; with --expect-fail, at least one
# start must fail, as on a design that is known to break the reset rules from some states.
set -euo pipefail

usage="usage: tests/powerup/run.sh DESIGN_JSON [--expect-fail]"
if [ $# -lt 1 ] || [ $# -gt 2 ] || { [ $# -eq 2 ] && [ "$2" != --expect-fail ]; }; then
  echo "$usage"
  exit 2
fi
design=$1
expect_fail=${2:+1}
build=$(realpath -m "${POWERUP_BUILD:-build/powerup}")
starts=${POWERUP_STARTS:-200}

if [ -z "${SIM_CMD:-}" ] || [ -z "${SIM_RANDOM_START:-}" ]; then
  echo "POWERUP FAIL: SIM_CMD or SIM_RANDOM_START is not set"
  exit 1
fi
if [[ "$SIM_RANDOM_START" != *SEED* ]]; then
  echo "POWERUP FAIL: SIM_RANDOM_START has no SEED to replace"
  exit 1
fi
if [ ! -f "$design" ]; then
  echo "POWERUP FAIL: $design missing"
  exit 1
fi

# the simulator's file list: the cell and SRAM models, the RTL and the bench
rm -rf "$build"
mkdir -p "$build"
python3 - "$design" "$build/files.f" <<'PY'
import json, sys
design = json.load(open(sys.argv[1]))
models = ["tb/models/asap7_icg.sv", "tb/models/fakeram_256x64.sv", "tb/models/fakeram7_256x34.sv",
          "tb/models/fakeram_256x128.sv"]
lines = ["--timescale " + design["bench"].get("timescale", "1ns/1ps")]
lines += models + design["files"] + design["bench"]["files"]
lines += ["--top " + design["bench"]["top"]]
open(sys.argv[2], "w").write("\n".join(lines) + "\n")
PY

# each start draws every register and latch of the design, the clock gates' included, at random
failed=0
first=""
for seed in $(seq 1 "$starts"); do
  log="$build/start$seed.log"
  # shellcheck disable=SC2086
  $SIM_CMD -f "$build/files.f" ${SIM_RANDOM_START//SEED/$seed} +test=idle +period_ns=0.943 > "$log" 2>&1 || true
  if tail -n 20 "$log" | grep -q "^BENCH PASS"; then
    continue
  fi
  if ! grep -q "^BENCH FAIL" "$log"; then
    tail -n 10 "$log"
    echo "POWERUP FAIL: start $seed ended without a verdict"
    exit 1
  fi
  failed=$((failed + 1))
  if [ -z "$first" ]; then
    first="start $seed: $(grep -m 1 "BENCH FAIL at" "$log" || grep -m 1 "BENCH FAIL" "$log")"
  fi
done

echo "$failed of $starts random power-up starts fail${first:+, first $first}"
if [ -n "$expect_fail" ]; then
  if [ "$failed" -eq 0 ]; then
    echo "POWERUP FAIL: every start passed where some were expected to fail"
    exit 1
  fi
  echo "POWERUP PASS (failures expected)"
  exit 0
fi
if [ "$failed" -ne 0 ]; then
  echo "POWERUP FAIL"
  exit 1
fi
echo "POWERUP PASS"
