#!/bin/bash
# runs from the project root on the RTL folder given; with an assertion named as well, the proof
# must fail on that assertion alone, as it does on a fault copy whose ERRORS wraps
set -euo pipefail

if [ $# -lt 1 ] || [ $# -gt 2 ]; then
  echo "usage: tests/formal/errors.sh RTL_FOLDER [ASSERTION]"
  exit 2
fi
rtl=$1
failing=${2:-}
build=$(realpath -m "${FORMAL_BUILD:-build/formal/errors}")
config=tests/formal/rce_errors.sby
limit=${FORMAL_TIMEOUT:-600}

for tool in sby yosys yosys-smtbmc yices-smt2; do
  if ! command -v "$tool" > /dev/null; then
    echo "FORMAL FAIL: $tool not found"
    exit 1
  fi
done
for file in "$config" tests/formal/rce_errors_proof.v tb/models/asap7_icg.sv "$rtl/rce_clock_gate.sv" \
    "$rtl/rce_sync.sv" "$rtl/rce_core_regs.sv"; do
  if [ ! -f "$file" ]; then
    echo "FORMAL FAIL: $file missing"
    exit 1
  fi
done
export FORMAL_RTL
FORMAL_RTL=$(realpath "$rtl")

# job, the status it must end with, and the assertions that must fail in it
proof_status=PASS
if [ -n "$failing" ]; then
  proof_status=FAIL
fi
jobs=(
  "prove $proof_status $failing"
  "cover PASS"
)

covers=$(grep -c ": cover (" tests/formal/rce_errors_proof.v)

mkdir -p "$build"
echo "RTL: $FORMAL_RTL"
status=0
for entry in "${jobs[@]}"; do
  read -r job expected expected_failed <<< "$entry"
  rm -rf "${build:?}/$job" "$build/$job.log"
  start=$(date +%s%N)
  timeout "$limit" sby -f -d "$build/$job" "$config" "$job" > "$build/$job.log" 2>&1 || true
  tenths=$((($(date +%s%N) - start) / 100000000))
  result=$(cut -d ' ' -f 1 "$build/$job/status" 2>/dev/null || true)
  failed=$(grep -o "failed assertion rce_errors_proof\.[a-z_]*" "$build/$job.log" | sed 's/.*\.//' | sort -u | paste -sd ' ' || true)
  # the summary names only the first few traces, so the covers are counted from the solver's lines
  reached=$( (grep -o "Reached cover statement .*: [a-z_]*$" "$build/$job.log" || true) | sed 's/.*: //' | sort -u | wc -l)
  line="$job: ${result:-no result} ($((tenths / 10)).$((tenths % 10)) s)"
  if [ "$job" = cover ]; then
    line="$line, $reached of $covers covers reached"
    if [ "$reached" -ne "$covers" ]; then
      result="$result, with covers missing"
    fi
  fi
  if [ -n "$failed" ]; then
    line="$line, failed $failed"
  fi
  if [ "$result" = "$expected" ] && [ "$failed" = "$expected_failed" ]; then
    echo "ok   $line"
  else
    echo "FAIL $line, expected $expected${expected_failed:+ on $expected_failed}, see $build/$job.log"
    status=1
  fi
done

if [ $status -ne 0 ]; then
  echo "FORMAL FAIL"
  exit 1
fi
if [ -n "$failing" ]; then
  echo "FORMAL PASS: the proof fails on $failing alone, so the fault is caught"
  exit 0
fi
echo "FORMAL PASS"
