#!/bin/bash
# runs from the project root with SIM_CMD set to the four-state simulator's command, as
# the make include in tools/ gives it; every run of design.json, as sign-off runs them
set -euo pipefail

build=${BENCH_BUILD:-build/tb/bench}
threads=${THREADS:-4}

if [ -z "${SIM_CMD:-}" ]; then
  echo "BENCH FAIL: SIM_CMD is not set"
  exit 1
fi
if [ ! -f design.json ]; then
  echo "BENCH FAIL: design.json missing"
  exit 1
fi

mkdir -p "$build"
python3 - "$build/files.f" <<'PY'
import json, sys
design = json.load(open("design.json"))
models = ["tb/models/asap7_icg.sv", "tb/models/fakeram_256x64.sv", "tb/models/fakeram7_256x34.sv",
          "tb/models/fakeram_256x128.sv"]
lines = ["--timescale " + design["bench"].get("timescale", "1ns/1ps")]
lines += models + design["files"] + design["bench"]["files"]
lines += ["--top " + design["bench"]["top"]]
open(sys.argv[1], "w").write("\n".join(lines) + "\n")
PY
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
if [ "${#runs[@]}" -eq 0 ]; then
  echo "BENCH FAIL: design.json lists no run"
  exit 1
fi

failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' ' ',')
  log="$build/$name.log"
  start=$SECONDS
  # shellcheck disable=SC2086
  if $SIM_CMD -f "$build/files.f" --threads "$threads" $run +period_ns="$period" > "$log" 2>&1 \
      && [ "$(grep -v '^\s*$' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    echo "pass $name ($((SECONDS - start)) s)"
  else
    echo "FAIL $name, see $log:"
    tail -n 10 "$log" | sed 's/^/    /'
    failed=$((failed + 1))
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "BENCH FAIL: $failed of ${#runs[@]} runs"
  exit 1
fi
echo "BENCH PASS: ${#runs[@]} runs"
