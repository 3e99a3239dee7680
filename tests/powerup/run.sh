#!/bin/bash
# runs from the project root: the reset bench from random starts of the RTL in the folder
# given, which stands in for rtl/ in the design's file list, once for each kind of reset and
# start number. Every start must pass. With --expect-fail at least one start must fail, as on
# a fault copy that breaks the reset rules from some states. With --omit-reset the bench
# draws the random state but leaves the reset out, and some start of each kind must fail. A
# start that ends without the bench's verdict fails the run in every mode.
set -euo pipefail

usage="usage: tests/powerup/run.sh RTL_FOLDER [--expect-fail | --omit-reset]"
if [ $# -lt 1 ] || [ $# -gt 2 ]; then
  echo "$usage"
  exit 2
fi
rtl=${1%/}
mode=${2:-}
if [ -n "$mode" ] && [ "$mode" != --expect-fail ] && [ "$mode" != --omit-reset ]; then
  echo "$usage"
  exit 2
fi
build=$(realpath -m "${POWERUP_BUILD:-build/powerup}")
starts=${POWERUP_STARTS:-200}
jobs=${POWERUP_JOBS:-1}
kinds=${POWERUP_KINDS:-together core apb}
seconds=${POWERUP_SECONDS:-300}

if [ -z "${SIM_CMD:-}" ] || [ -z "${SIM_RANDOM_START:-}" ] || [ -z "${SIM_ONE_THREAD:-}" ]; then
  echo "POWERUP FAIL: SIM_CMD, SIM_RANDOM_START or SIM_ONE_THREAD is not set"
  exit 1
fi
if [[ "$SIM_RANDOM_START" != *SEED* ]]; then
  echo "POWERUP FAIL: SIM_RANDOM_START has no SEED to replace"
  exit 1
fi
for number in "$starts" "$jobs" "$seconds"; do
  if ! [[ "$number" =~ ^[1-9][0-9]*$ ]]; then
    echo "POWERUP FAIL: POWERUP_STARTS, POWERUP_JOBS and POWERUP_SECONDS must be positive counts"
    exit 1
  fi
done
for kind in $kinds; do
  case "$kind" in
    together | core | apb) ;;
    *)
      echo "POWERUP FAIL: unknown kind $kind"
      exit 1
      ;;
  esac
done
for file in design.json tests/powerup/rce_reset_tb.sv tests/powerup/rce_deposit.svh tb/rce_stream_source.sv \
  tb/rce_color_sink.sv tb/rce_apb_master.sv; do
  if [ ! -f "$file" ]; then
    echo "POWERUP FAIL: $file missing"
    exit 1
  fi
done
if [ ! -d "$rtl" ]; then
  echo "POWERUP FAIL: $rtl missing"
  exit 1
fi

# the simulator's file list: the cell and SRAM models, the RTL from the folder given, the
# bench's stream and APB components and the reset bench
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
for path in models:
    if not os.path.isfile(path):
        sys.exit(f"POWERUP FAIL: {path} missing")
components = [name for name in design["bench"]["files"] if name != "tb/rce_tb.sv"]
lines = ["--timescale " + design["bench"].get("timescale", "1ns/1ps")]
lines += models + files + components + ["tests/powerup/rce_reset_tb.sv"]
lines += ["--top rce_reset_tb"]
open(out, "w").write("\n".join(lines) + "\n")
PY
then
  exit 1
fi

# the power-up kind starts from the simulator's draw of every register, latch and SRAM word;
# the others start from unknown and the bench draws one clock domain's registers and SRAM
# words just before its reset
run_start() {
  local kind=$1
  local seed=$2
  local random=""
  local extra=""
  if [ "$kind" = together ]; then
    random=${SIM_RANDOM_START//SEED/$seed}
  fi
  if [ "$mode" = --omit-reset ]; then
    extra=+omit_reset
  fi
  # shellcheck disable=SC2086
  timeout "$seconds" $SIM_CMD $SIM_ONE_THREAD -f "$build/files.f" $random +kind="$kind" +seed="$seed" $extra \
    +period_ns=0.8 > "$build/$kind$seed.log" 2>&1 || true
}

start_time=$SECONDS
running=0
for kind in $kinds; do
  for seed in $(seq 1 "$starts"); do
    run_start "$kind" "$seed" &
    running=$((running + 1))
    if [ "$running" -ge "$jobs" ]; then
      wait -n || true
      running=$((running - 1))
    fi
  done
done
wait

# verdicts, and the first failure of each failing start by kind
failed_all=0
missing=0
for kind in $kinds; do
  failed=0
  first=""
  inside=0
  : > "$build/failures_$kind.txt"
  for seed in $(seq 1 "$starts"); do
    log="$build/$kind$seed.log"
    if grep -q "^CHECKED core access inside rst_n" "$log"; then
      inside=$((inside + 1))
    fi
    if tail -n 20 "$log" | grep -q "^BENCH PASS" && ! grep -q "BENCH FAIL" "$log"; then
      continue
    fi
    if ! grep -qx "BENCH FAIL" "$log"; then
      tail -n 10 "$log"
      echo "POWERUP FAIL: $kind start $seed ended without a verdict, see $log"
      missing=1
      continue
    fi
    failed=$((failed + 1))
    message=$(grep -m 1 "BENCH FAIL at" "$log" || grep -m 1 "BENCH FAIL" "$log")
    echo "start $seed: $message" >> "$build/failures_$kind.txt"
    if [ -z "$first" ]; then
      first="start $seed: $message"
    fi
  done
  failed_all=$((failed_all + failed))
  echo "$kind: $failed of $starts random starts of $rtl fail${first:+, first $first}"
  if [ "$kind" = core ]; then
    echo "  $inside of $starts starts made a core access inside rst_n"
  fi
  if [ "$failed" -ne 0 ]; then
    echo "  failing starts by first message, with times and figures taken out:"
    sed -e 's/^start [0-9]*: //' -e 's/[0-9][0-9.]*/N/g' "$build/failures_$kind.txt" | sort | uniq -c | sort -rn |
      sed 's/^/    /'
  elif [ "$mode" = --omit-reset ]; then
    echo "POWERUP FAIL: every $kind start passed without the reset"
    missing=1
  fi
done
echo "$((SECONDS - start_time)) s for $starts starts of each kind at $jobs jobs"

if [ "$missing" -ne 0 ]; then
  echo "POWERUP FAIL"
  exit 1
fi
if [ "$mode" = --omit-reset ]; then
  echo "POWERUP PASS: every kind fails without the reset"
  exit 0
fi
if [ "$mode" = --expect-fail ]; then
  if [ "$failed_all" -eq 0 ]; then
    echo "POWERUP FAIL: every start passed where some were expected to fail"
    exit 1
  fi
  echo "POWERUP PASS: the fault is caught"
  exit 0
fi
if [ "$failed_all" -ne 0 ]; then
  echo "POWERUP FAIL"
  exit 1
fi
echo "POWERUP PASS"
