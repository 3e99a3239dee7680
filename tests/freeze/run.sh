#!/bin/bash
# runs from the project root, and a missing tool or file or a failing step fails the check
set -euo pipefail

build=${FREEZE_BUILD:-build/tb/freeze}
threads=${FREEZE_THREADS:-4}

for tool in yosys verilator python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "FREEZE FAIL: $tool not found"
    exit 1
  fi
done
for file in design.json tests/freeze/rce_freeze_tb.sv tests/freeze/exceptions.txt tests/freeze/idle_exceptions.txt \
    tests/freeze/check_freeze.py; do
  if [ ! -f "$file" ]; then
    echo "FREEZE FAIL: $file missing"
    exit 1
  fi
done

rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
bench=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
models="tb/models/asap7_icg.sv tb/models/fakeram_256x64.sv tb/models/fakeram7_256x34.sv tb/models/fakeram_256x128.sv"
mkdir -p "$build"

# the bench runs, and the freeze run that only this check uses; the dump of the whole
# design takes about 11 kB a clk cycle, so runs of more than about 20,000 cycles are left out
runs=("+test=freeze" "+test=gaps" "+test=backpressure" "+test=onesided" "+test=idle" "+test=workload"
      "+test=reset_core" "+test=reset_apb" "+test=reset_both" "+test=apb" "+test=errors")
mapfile -t bench_runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
for run in "${runs[@]}"; do
  if [[ "$run" != "+test=freeze" && ! " ${bench_runs[*]} " == *" $run "* ]]; then
    echo "FREEZE FAIL: the bench has no run $run"
    exit 1
  fi
done
for run in "${bench_runs[@]}"; do
  if [[ ! " ${runs[*]} " == *" $run "* ]]; then
    echo "note: bench run $run is not in the list of runs of this check"
  fi
done

# the freeze rule needs stalls in every phase, and the idle rule the bench's idle window
declare -A options=(
  ["+test=freeze"]="--min-stalled 200"
  ["+test=gaps"]="--min-stalled 200"
  ["+test=backpressure"]="--min-stalled 200"
  ["+test=onesided"]="--min-stalled 200"
  ["+test=idle"]="--idle-figures --min-idle 900"
)

# every register bit of rce; the cells and macros stay black boxes, so that only the
# design's own registers are counted
blackboxes=""
for cell in ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx4_ASAP7_75t_L fakeram_256x64 fakeram7_256x34 fakeram_256x128; do
  blackboxes="$blackboxes --blackboxed-module $cell"
done
if ! TMPDIR=/tmp yosys -q -l "$build/yosys.log" -p "read_slang --top rce $blackboxes $models $rtl; hierarchy -top rce; proc; flatten; write_json $build/rce.json" > /dev/null 2>&1; then
  tail -n 20 "$build/yosys.log"
  echo "FREEZE FAIL: synthesis could not read the design"
  exit 1
fi

# the bench with a full dump of the design
if ! verilator --binary --timing --trace --trace-max-array 4096 --trace-max-width 4096 \
    -j "$threads" --build-jobs "$threads" -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --top-module rce_freeze_tb -Mdir "$build/obj" -o rce_freeze_tb \
    $models $rtl $bench tests/freeze/rce_freeze_tb.sv > "$build/verilator.log" 2>&1; then
  grep -m 20 "%Error" "$build/verilator.log" || tail -n 20 "$build/verilator.log"
  echo "FREEZE FAIL: the bench did not build"
  exit 1
fi

status=0
for run in "${runs[@]}"; do
  name=$(echo "${run#+test=}" | tr ' =+' '___')
  rc=0
  "$build/obj/rce_freeze_tb" $run +vcd="$build/$name.vcd" +period_ns=0.8 > "$build/$name.log" 2>&1 || rc=$?
  if ! grep -q "^BENCH \(PASS\|FAIL\)" "$build/$name.log"; then
    tail -n 10 "$build/$name.log"
    echo "FREEZE FAIL: bench run $run ended without a verdict (exit code $rc)"
    exit 1
  fi
  if ! tail -n 20 "$build/$name.log" | grep -q "^BENCH PASS"; then
    echo "note: bench run $run does not pass, see $build/$name.log"
  fi
  echo "== $run"
  if ! grep -q "^LATENCY compared in" "$build/$name.log"; then
    echo "FREEZE FAIL: the LATENCY check gave no summary in bench run $run"
    exit 1
  fi
  grep "^LATENCY compared in" "$build/$name.log"
  if grep -q "^LATENCY FAIL" "$build/$name.log"; then
    grep -m 3 "^LATENCY FAIL" "$build/$name.log" | sed 's/^LATENCY FAIL: /  /'
    echo "FREEZE FAIL: LATENCY did not hold the last chunk's latency in bench run $run"
    status=1
  fi
  if ! python3 tests/freeze/check_freeze.py --netlist "$build/rce.json" --dump "$build/$name.vcd" \
      --exceptions tests/freeze/exceptions.txt --gate-exceptions tests/freeze/idle_exceptions.txt \
      --log "$build/$name.log" ${options[$run]:-}; then
    status=1
  fi
  rm -f "$build/$name.vcd"
done

if [ $status -ne 0 ]; then
  echo "FREEZE FAIL"
  exit 1
fi
echo "FREEZE PASS"
