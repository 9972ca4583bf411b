#!/usr/bin/env bash
# CI steps of myeik_ibc, each run to its end; the last line counts them.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
rm -f build/ci/*.rc

# The flow takes all cores unless NUM_CORES says otherwise. Global placement uses about two of
# them, so the function steps run beside it.
export NUM_CORES="${NUM_CORES:-$(nproc)}"
start=$(date +%s)

step() {
  local name=$1
  shift
  local begin=$(date +%s)
  "$@" > "build/ci/$name.log" 2>&1
  echo "$? $(( $(date +%s) - begin ))" > "build/ci/$name.rc"
}

# Function, beside the flow
(
  step model-test make model-test
  step own-catches make check-own-catches
  step xprop make check-xprop
  step function signoff run signoff/myeik_ibc.toml --only lock,design,bench,coverage,mutants --out build/signoff-function
) &
function_group=$!

# Flow through global placement, then the early run and the floorplan check on that database
step global-place make global-place
if [ "$(cut -d' ' -f1 build/ci/global-place.rc)" = 0 ]; then
  step early make ci-early &
  early=$!
  step floorplan make ci-floorplan
  step grid make ci-grid
  step grid-catch make ci-grid-catches
  wait "$early"
else
  for name in early floorplan grid grid-catch; do
    echo "1 0" > "build/ci/$name.rc"
    echo "not run: global placement failed" > "build/ci/$name.log"
  done
fi
wait "$function_group"

# Results in a fixed order
passed=0
failed=0
failures=()
for name in model-test own-catches xprop function global-place early floorplan grid grid-catch; do
  read -r code seconds < "build/ci/$name.rc" 2>/dev/null || { code=1; seconds=0; }
  if [ "$code" = 0 ]; then
    passed=$((passed + 1))
    echo "== $name: passed in ${seconds} s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "== $name: FAILED (exit $code) in ${seconds} s, last lines of build/ci/$name.log:"
    tail -n 25 "build/ci/$name.log" | sed 's/^/   | /'
  fi
done

grep -h "^SIGNOFF\|^GRID\|^ *PASS\|^ *FAIL\|^ *OPEN\|failed, .* not checked\|^--" \
  build/ci/function.log build/ci/early.log build/ci/floorplan.log build/ci/grid.log 2>/dev/null | sed 's/^/   /'
if [ "$failed" -ne 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed in $(( ($(date +%s) - start) / 60 )) min"
[ "$failed" -eq 0 ]
