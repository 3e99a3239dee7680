#!/bin/bash
# runs from the project root; every job must end as listed, and an error, a time-out or an
# undecided job fails the run
set -euo pipefail

build=$(realpath -m "${FORMAL_BUILD:-build/formal}")
config=tests/formal/rce_handshake.sby
limit=${FORMAL_TIMEOUT:-1800}

# job, then the status it must end with
jobs=(
  "apb_side PASS"
  "power_up PASS"
  "reset_exit PASS"
  "reach_power_up FAIL"
  "reach_reset_exit FAIL"
  "short_reset FAIL"
  "slow_clock FAIL"
)

for tool in sby yosys yosys-abc yices-smt2 python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "FORMAL FAIL: $tool not found"
    exit 1
  fi
done
if [ ! -f "$config" ] || [ ! -f design.json ]; then
  echo "FORMAL FAIL: $config or design.json missing"
  exit 1
fi

# the job reads the RTL by name, so a file added to the design must be added to it too
for file in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'); do
  if ! grep -q -x -F "$file" "$config"; then
    echo "FORMAL FAIL: $file is in design.json but not in $config"
    exit 1
  fi
done

mkdir -p "$build"
status=0
for entry in "${jobs[@]}"; do
  read -r job expected <<< "$entry"
  start=$SECONDS
  timeout "$limit" sby -f -d "$build/$job" "$config" "$job" > "$build/$job.log" 2>&1 || true
  result=$(cat "$build/$job/status" 2>/dev/null | cut -d ' ' -f 1 || true)
  detail=$(grep -o "failed assertion.*step [0-9]*" "$build/$job.log" | head -n 1 | sed 's/.* at \([^ ]*\) step/\1, step/' || true)
  line="$job: ${result:-no result} ($((SECONDS - start)) s)${detail:+, $detail}"
  if [ "$result" = "$expected" ]; then
    echo "ok   $line"
  else
    echo "FAIL $line, expected $expected, see $build/$job.log"
    status=1
  fi
done

if [ $status -ne 0 ]; then
  echo "FORMAL FAIL"
  exit 1
fi
echo "FORMAL PASS"
