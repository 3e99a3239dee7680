#!/bin/bash
# runs from the project root with SIM_CMD set to the four-state simulator's command, as
# the make include in tools/ gives it
set -euo pipefail

build=build/tb/xcheck

if [ -z "${SIM_CMD:-}" ]; then
  echo "XCHECK FAIL: SIM_CMD is not set"
  exit 1
fi
for file in design.json tests/xcheck/rce_xcheck_tb.sv tb/models/asap7_icg.sv; do
  if [ ! -f "$file" ]; then
    echo "XCHECK FAIL: $file missing"
    exit 1
  fi
done

mkdir -p "$build"
{
  echo "--timescale 1ns/1ps"
  echo "tb/models/asap7_icg.sv"
  echo "tb/models/fakeram_256x64.sv"
  echo "tb/models/fakeram7_256x34.sv"
  echo "tb/models/fakeram_256x128.sv"
  python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))'
  echo "tests/xcheck/rce_xcheck_tb.sv"
} > "$build/files.f"

if ! $SIM_CMD -f "$build/files.f" --top rce_xcheck_tb > "$build/xcheck.log" 2>&1; then
  tail -n 30 "$build/xcheck.log"
  echo "XCHECK FAIL: the simulation failed"
  exit 1
fi
cat "$build/xcheck.log"
if [ "$(grep -v '^\s*$' "$build/xcheck.log" | tail -n 1)" != "XCHECK PASS" ] || grep -q "XCHECK FAIL" "$build/xcheck.log"; then
  echo "XCHECK FAIL"
  exit 1
fi
