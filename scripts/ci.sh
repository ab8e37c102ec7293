#!/usr/bin/env bash
# Landing checks, in order; each step's log is in build/ci/
set -uo pipefail
cd "$(dirname "$0")/.."
threads=${THREADS:-8}
logs=build/ci
mkdir -p "$logs"
passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$logs/$name.log" 2>&1; then
    passed=$((passed + 1))
    printf '%-28s pass %5d s\n' "$name" $((SECONDS - start))
  else
    failed=$((failed + 1))
    failures="$failures $name"
    printf '%-28s FAIL %5d s\n' "$name" $((SECONDS - start))
    tail -25 "$logs/$name.log" | sed 's/^/    /'
  fi
}

# A sign-off run passes when its verdict is PASS or PARTIAL (a subset of checks, all passed).
signoff_step() {
  local log=$1
  shift
  signoff run "$@" > "$log.out" 2>&1
  local status=$?
  cat "$log.out"
  [ $status -eq 0 ] && grep -Eq '^SIGNOFF (PASS|PARTIAL)' "$log.out"
}

step model-selftest python3 model/senna_model.py --selftest
step model-cases python3 model/make_cases.py --out tests/cases --verify
step lane-lock-design-bench signoff_step "$logs/lane-sign" signoff/senna_lane.toml --only lock,design,bench --out build/signoff/ci_lane -j "$threads"
step top-lock-design-bench signoff_step "$logs/top-sign" signoff/senna_re.toml --only lock,design,bench --out build/signoff/ci_top -j "$threads"
step lane-flow make lane-place THREADS="$threads"
step lane-floorplan-check make check-floorplan THREADS="$threads"
step lane-early signoff_step "$logs/lane-early" signoff/senna_lane.toml --early build/senna_lane/3_place.odb --out build/signoff/ci_lane_early -j "$threads"
step top-synth make top-synth THREADS="$threads"
step top-early signoff_step "$logs/top-early" signoff/senna_re.toml --early build/synth/senna_re.v --out build/signoff/ci_top_early -j "$threads"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
