#!/bin/bash
# runs from the project root on the RTL folder given, which must hold the register file with
# CORE[3:2]; with the name of a fault patch as well, the proof jobs must fail as listed for it
set -euo pipefail

if [ $# -lt 1 ] || [ $# -gt 2 ]; then
  echo "usage: tests/formal/flags.sh RTL_FOLDER [flags_from_pulse|flags_swapped]"
  exit 2
fi
rtl=$1
fault=${2:-}
build=$(realpath -m "${FORMAL_BUILD:-build/formal/flags}")
config=tests/formal/rce_flags.sby
proof=tests/formal/rce_flags_proof.v
limit=${FORMAL_TIMEOUT:-600}

for tool in sby yosys yosys-smtbmc yices-smt2; do
  if ! command -v "$tool" > /dev/null; then
    echo "FORMAL FAIL: $tool not found"
    exit 1
  fi
done
for file in "$config" "$proof" tb/models/asap7_icg.sv "$rtl/rce_pkg.sv" "$rtl/rce_clock_gate.sv" "$rtl/rce_sync.sv" \
    "$rtl/rce_sequencer.sv" "$rtl/rce_core_regs.sv"; do
  if [ ! -f "$file" ]; then
    echo "FORMAL FAIL: $file missing"
    exit 1
  fi
done
if ! grep -q "orig_over" "$rtl/rce_core_regs.sv"; then
  echo "FORMAL FAIL: $rtl/rce_core_regs.sv has no CORE[3:2] flags"
  exit 1
fi
export FORMAL_RTL
FORMAL_RTL=$(realpath "$rtl")

# job, the status it must end with, and the assertions that may fail in it (at least one must,
# and none other); NAME@STEP also fixes the step of the failure
case "$fault" in
  "")
    jobs=("flags PASS" "invariant PASS" "cover PASS" "meeting PASS" "meeting_cover PASS")
    ;;
  flags_from_pulse)
    # after a one-cycle core reset the delayed pulse alone sets CORE[2] while ERRORS stays 0,
    # which the invariant sees at the second rising clk edge (step 4)
    jobs=("flags FAIL orig_set" "invariant FAIL invariant@4" "meeting FAIL orig_flag")
    ;;
  flags_swapped)
    # the invariant holds with the terms swapped, since one flag is set with every count
    jobs=("flags FAIL orig_set,recon_set" "invariant PASS" "meeting FAIL orig_flag,recon_flag")
    ;;
  *)
    echo "FORMAL FAIL: no expectation for the fault $fault"
    exit 2
    ;;
esac

# covers of each proof module, counted from the source
count_covers() {
  awk -v module="$1" '$1 == "module" { inside = ($2 == module ";") } inside && /: cover \(/ { n++ } END { print n + 0 }' "$proof"
}

mkdir -p "$build"
echo "RTL: $FORMAL_RTL"
status=0
for entry in "${jobs[@]}"; do
  read -r job expected allowed <<< "$entry"
  module=rce_flags_proof
  if [[ "$job" == meeting* ]]; then
    module=rce_meeting_proof
  fi
  rm -rf "${build:?}/$job" "$build/$job.log"
  start=$(date +%s%N)
  timeout "$limit" sby -f -d "$build/$job" "$config" "$job" > "$build/$job.log" 2>&1 || true
  tenths=$((($(date +%s%N) - start) / 100000000))
  result=$(cut -d ' ' -f 1 "$build/$job/status" 2>/dev/null || true)
  line="$job: ${result:-no result} ($((tenths / 10)).$((tenths % 10)) s)"
  verdict=ok

  # failures of the base case, which name a step; an induction failure alone leaves the job
  # undecided and is not a result
  failures=$( (grep -o "failed assertion $module\.[a-z_]* at [^ ]* step [0-9]*" "$build/$job.log" || true) |
    sed 's/failed assertion [a-z_]*\.\([a-z_]*\) at [^ ]* step \([0-9]*\)/\1@\2/' | sort -u | paste -sd ' ' || true)
  if [ -n "$failures" ]; then
    line="$line, failed $failures"
  fi
  if [ "$result" != "$expected" ]; then
    verdict=FAIL
  elif [ "$expected" = FAIL ]; then
    if [ -z "$failures" ]; then
      verdict=FAIL
    fi
    for failure in $failures; do
      name=${failure%@*}
      matched=0
      for item in ${allowed//,/ }; do
        if [ "$item" = "$name" ] || [ "$item" = "$failure" ]; then
          matched=1
        fi
      done
      if [ $matched -eq 0 ]; then
        verdict=FAIL
      fi
    done
  fi

  if [[ "$job" == *cover ]]; then
    covers=$(count_covers "$module")
    reached=$( (grep -o "Reached cover statement .* at $module: [a-z_]*$" "$build/$job.log" || true) |
      sed 's/.*: //' | sort -u | wc -l)
    line="$line, $reached of $covers covers reached"
    if [ "$covers" -eq 0 ] || [ "$reached" -ne "$covers" ]; then
      verdict=FAIL
    fi
  fi

  if [ $verdict = ok ]; then
    echo "ok   $line"
  else
    echo "FAIL $line, expected $expected${allowed:+ on $allowed}, see $build/$job.log"
    status=1
  fi
done

if [ $status -ne 0 ]; then
  echo "FORMAL FAIL"
  exit 1
fi
if [ -n "$fault" ]; then
  echo "FORMAL PASS: the proof fails as expected on $fault, so the fault is caught"
  exit 0
fi
echo "FORMAL PASS"
