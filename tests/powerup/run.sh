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
threads=${POWERUP_THREADS:-4}

for tool in verilator python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "POWERUP FAIL: $tool not found"
    exit 1
  fi
done
if [ ! -f "$design" ]; then
  echo "POWERUP FAIL: $design missing"
  exit 1
fi

rtl=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")
bench=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design")
models="tb/models/asap7_icg.sv tb/models/fakeram_256x64.sv tb/models/fakeram7_256x34.sv tb/models/fakeram_256x128.sv"

# every register and latch, the clock gates' included, takes a random value at time 0
rm -rf "$build"
mkdir -p "$build"
if ! verilator --binary --timing -j "$threads" --build-jobs "$threads" -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps --x-initial unique --x-assign unique --top-module rce_tb -Mdir "$build/obj" \
    -o bench $models $rtl $bench > "$build/verilator.log" 2>&1; then
  grep -m 20 "%Error" "$build/verilator.log" || tail -n 20 "$build/verilator.log"
  echo "POWERUP FAIL: the bench did not build"
  exit 1
fi

failed=0
first=""
for seed in $(seq 1 "$starts"); do
  log="$build/start$seed.log"
  "$build/obj/bench" +test=idle +period_ns=0.943 +verilator+rand+reset+2 +verilator+seed+"$seed" > "$log" 2>&1 || true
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
