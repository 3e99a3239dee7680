#!/bin/bash
# runs from the project root; the freeze check runs on a scratch copy of the sources, once
# unchanged and once with each patch applied, and must end as the patch's second line says
set -euo pipefail

build=$(realpath -m "${MUTANT_BUILD:-build/mutants}")
root=$(pwd)

for tool in git patch tar python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "MUTANTS FAIL: $tool not found"
    exit 1
  fi
done
patches=(tests/mutants/*.patch)
if [ ! -f "${patches[0]}" ]; then
  echo "MUTANTS FAIL: no patches in tests/mutants"
  exit 1
fi

copy_sources() {
  rm -rf "$1"
  mkdir -p "$1"
  if git -C "$root" rev-parse --is-inside-work-tree > /dev/null 2>&1; then
    git -C "$root" ls-files -z --cached --others --exclude-standard | tar -C "$root" --null -cf - -T - | tar -xf - -C "$1"
  else
    tar -C "$root" --exclude=./build -cf - . | tar -xf - -C "$1"
  fi
}

run_check() {
  local scratch=$1
  local start=$SECONDS
  local rc=0
  (cd "$scratch/src" && FREEZE_BUILD="$scratch/freeze" tests/freeze/run.sh) > "$scratch/freeze.log" 2>&1 || rc=$?
  seconds=$((SECONDS - start))
  return $rc
}

status=0
mkdir -p "$build"

# the unchanged design must pass
copy_sources "$build/clean/src"
if run_check "$build/clean" && grep -q "^FREEZE PASS$" "$build/clean/freeze.log"; then
  echo "PASS clean: the freeze check passes on the unchanged design ($seconds s)"
else
  tail -n 20 "$build/clean/freeze.log"
  echo "FAIL clean: the freeze check fails on the unchanged design, see $build/clean/freeze.log"
  status=1
fi

for patch_file in "${patches[@]}"; do
  name=$(basename "$patch_file" .patch)
  scratch="$build/$name"
  expected=$(sed -n '2s/^expected: //p' "$patch_file")
  if [ -z "$expected" ]; then
    echo "FAIL $name: the patch has no expected line"
    status=1
    continue
  fi

  copy_sources "$scratch/src"
  if ! (cd "$scratch/src" && patch -p1 --batch --forward --silent) < "$patch_file"; then
    echo "FAIL $name: the patch does not apply"
    status=1
    continue
  fi

  rc=0
  run_check "$scratch" || rc=$?

  # an equivalent mutant changes nothing that the check can see, so the check must pass
  if [ "$expected" = "equivalent" ]; then
    if [ $rc -eq 0 ] && grep -q "^FREEZE PASS$" "$scratch/freeze.log"; then
      echo "PASS $name: not seen by the freeze check, as expected for an equivalent mutant ($seconds s)"
    else
      tail -n 20 "$scratch/freeze.log"
      echo "FAIL $name: expected to pass the freeze check, see $scratch/freeze.log"
      status=1
    fi
    continue
  fi

  if [ $rc -ne 0 ] && grep -q "^FREEZE FAIL" "$scratch/freeze.log" && grep -q -F "$expected" "$scratch/freeze.log"; then
    echo "PASS $name: caught, $(grep -m 1 -F "$expected" "$scratch/freeze.log" | sed 's/^FREEZE FAIL: //') ($seconds s)"
    # a caught mutant may leave no detail line, which must not stop the runner
    { grep -E "^  .*(with the block idle|differs between)" "$scratch/freeze.log" || true; } | sort -u | head -n 3 | sed 's/^ */    /' || true
  else
    tail -n 20 "$scratch/freeze.log"
    echo "FAIL $name: not caught with \"$expected\", see $scratch/freeze.log"
    status=1
  fi
done

if [ $status -ne 0 ]; then
  echo "MUTANTS FAIL"
  exit 1
fi
echo "MUTANTS PASS"
