#!/usr/bin/env bash
# Landing checks; three groups run side by side, each step's log is in build/ci/
set -uo pipefail
cd "$(dirname "$0")/.."
logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"

# One step: its verdict goes to a file of its own so that the groups can run in parallel.
step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$logs/$name.log" 2>&1; then
    echo "pass $((SECONDS - start))" > "$logs/$name.verdict"
  else
    echo "FAIL $((SECONDS - start))" > "$logs/$name.verdict"
  fi
}

# A sign-off run passes when its verdict is PASS or PARTIAL (a subset of checks, all passed).
signoff_step() {
  local out=$1
  shift
  signoff run "$@" > "$out.txt" 2>&1
  local status=$?
  cat "$out.txt"
  [ $status -eq 0 ] && grep -Eq '^SIGNOFF (PASS|PARTIAL)' "$out.txt"
}

function_group() {
  local level=$1
  step "$level-function" signoff_step "$logs/$level-function" signoff/$level.toml \
    --only lock,design,bench,mutants,coverage --out build/signoff/ci_$level -j 4
}

flow_group() {
  step lane-flow make lane-place THREADS=6
  step lane-floorplan-check make check-floorplan THREADS=6
  step lane-early signoff_step "$logs/lane-early" signoff/senna_lane.toml \
    --early build/senna_lane/3_place.odb --out build/signoff/ci_lane_early -j 6
  # The top is placed around an abstract of the placed lane (its stages run at their fixed 4 threads), and
  # its floorplan (lanes, channels, stack memory pairs) and pin edges are held to their targets.
  step top-flow make top-place THREADS=6
  step top-floorplan-check make check-floorplan-top check-pins-top OWN_TOP_DB=build/senna_re/3_place.odb
  step top-early signoff_step "$logs/top-early" signoff/senna_re.toml \
    --early build/senna_re/3_place.odb --out build/signoff/ci_top_early -j 6
}

step model-selftest python3 model/senna_model.py --selftest
step model-cases python3 model/make_cases.py --out tests/cases --verify
step proofs make prove

function_group senna_lane &
function_group senna_re &
flow_group &
wait

passed=0
failed=0
for verdict in "$logs"/*.verdict; do
  name=$(basename "$verdict" .verdict)
  read -r result seconds < "$verdict"
  printf '%-24s %s %5d s\n' "$name" "$result" "$seconds"
  if [ "$result" = pass ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    tail -n 25 "$logs/$name.log" | sed 's/^/    /'
  fi
done
expected=11
if [ $((passed + failed)) -ne $expected ]; then
  echo "only $((passed + failed)) of $expected steps reported"
  failed=$((failed + expected - passed - failed))
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
