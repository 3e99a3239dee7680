#!/bin/bash
# runs from the project root: the bench's idle run from random power-up states of the RTL in the
# folder given, which stands in for rtl/ in the design's file list. Every start must pass; with
# --expect-fail, at least one start must fail, as on a fault copy that breaks the reset rules
# from some states. A start that ends without the bench's verdict fails the run either way.
set -euo pipefail

usage="usage: tests/powerup/run.sh RTL_FOLDER [--expect-fail]"
if [ $# -lt 1 ] || [ $# -gt 2 ] || { [ $# -eq 2 ] && [ "$2" != --expect-fail ]; }; then
  echo "$usage"
  exit 2
fi
rtl=${1%/}
expect_fail=${2:+1}
build=$(realpath -m "${POWERUP_BUILD:-build/powerup}")
starts=${POWERUP_STARTS:-200}
jobs=${POWERUP_JOBS:-1}

if [ -z "${SIM_CMD:-}" ] || [ -z "${SIM_RANDOM_START:-}" ]; then
  echo "POWERUP FAIL: SIM_CMD or SIM_RANDOM_START is not set"
  exit 1
fi
if [[ "$SIM_RANDOM_START" != *SEED* ]]; then
  echo "POWERUP FAIL: SIM_RANDOM_START has no SEED to replace"
  exit 1
fi
if ! [[ "$starts" =~ ^[1-9][0-9]*$ ]] || ! [[ "$jobs" =~ ^[1-9][0-9]*$ ]]; then
  echo "POWERUP FAIL: POWERUP_STARTS and POWERUP_JOBS must be positive counts"
  exit 1
fi
if [ ! -f design.json ] || [ ! -d "$rtl" ]; then
  echo "POWERUP FAIL: design.json or $rtl missing"
  exit 1
fi

# the simulator's file list: the cell and SRAM models, the RTL from the folder given and the bench
rm -rf "$build"
mkdir -p "$build"
if ! python3 - "$rtl" "$build/files.f" <<'PY'
import json, os, sys
rtl, out = sys.argv[1:3]
design = json.load(open("design.json"))
models = ["tb/models/asap7_icg.sv", "tb/models/fakeram_256x64.sv", "tb/models/fakeram7_256x34.sv",
          "tb/models/fakeram_256x128.sv"]
files = []
for name in design["files"]:
    if not name.startswith("rtl/"):
        sys.exit(f"POWERUP FAIL: {name} is not in rtl/")
    path = os.path.join(rtl, name[len("rtl/"):])
    if not os.path.isfile(path):
        sys.exit(f"POWERUP FAIL: {path} missing")
    files.append(path)
lines = ["--timescale " + design["bench"].get("timescale", "1ns/1ps")]
lines += models + files + design["bench"]["files"]
lines += ["--top " + design["bench"]["top"]]
open(out, "w").write("\n".join(lines) + "\n")
PY
then
  exit 1
fi

# each start draws every register and latch of the design, the clock gates' included, at random
run_start() {
  # shellcheck disable=SC2086
  $SIM_CMD -f "$build/files.f" ${SIM_RANDOM_START//SEED/$1} +test=idle +period_ns=0.8 \
    > "$build/start$1.log" 2>&1 || true
}

running=0
for seed in $(seq 1 "$starts"); do
  run_start "$seed" &
  running=$((running + 1))
  if [ "$running" -ge "$jobs" ]; then
    wait -n || true
    running=$((running - 1))
  fi
done
wait

# verdicts, and the first failure of each failing start by kind
failed=0
first=""
: > "$build/failures.txt"
for seed in $(seq 1 "$starts"); do
  log="$build/start$seed.log"
  if tail -n 20 "$log" | grep -q "^BENCH PASS"; then
    continue
  fi
  if ! grep -q "^BENCH FAIL" "$log"; then
    tail -n 10 "$log"
    echo "POWERUP FAIL: start $seed ended without a verdict, see $log"
    exit 1
  fi
  failed=$((failed + 1))
  message=$(grep -m 1 "BENCH FAIL at" "$log" || grep -m 1 "BENCH FAIL" "$log")
  echo "start $seed: $message" >> "$build/failures.txt"
  if [ -z "$first" ]; then
    first="start $seed: $message"
  fi
done

echo "$failed of $starts random power-up starts of $rtl fail${first:+, first $first}"
if [ "$failed" -ne 0 ]; then
  echo "failing starts by first message, with times and figures taken out:"
  sed -e 's/^start [0-9]*: //' -e 's/[0-9][0-9.]*/N/g' "$build/failures.txt" | sort | uniq -c | sort -rn | sed 's/^/  /'
fi
if [ -n "$expect_fail" ]; then
  if [ "$failed" -eq 0 ]; then
    echo "POWERUP FAIL: every start passed where some were expected to fail"
    exit 1
  fi
  echo "POWERUP PASS: the fault is caught"
  exit 0
fi
if [ "$failed" -ne 0 ]; then
  echo "POWERUP FAIL"
  exit 1
fi
echo "POWERUP PASS"
