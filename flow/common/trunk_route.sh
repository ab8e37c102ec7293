#!/bin/bash
# Detailed routing of a level, the clock trunks first: flow/common/trunk_route.py step by step, each step in an
# openroad session of its own (the router keeps its first read of the design for the whole session).
# Usage: trunk_route.sh LEVEL GRT_DB WORK_DIR OUT_DB GROUP_THREADS REST_THREADS
# LEVEL is lane or top, GRT_DB the level's global-routed database. The groups' and fix steps run at
# GROUP_THREADS, the rest step at REST_THREADS. Each step's log, database and offending nets stay in WORK_DIR,
# which is emptied first; the rest step's database is copied to OUT_DB.
set -euo pipefail
[ $# -eq 6 ] || { echo "usage: trunk_route.sh LEVEL GRT_DB WORK_DIR OUT_DB GROUP_THREADS REST_THREADS" >&2; exit 2; }
level=$1
grt=$(realpath "$2")
work=$3
out=$(realpath -m "$4")
group_threads=$5
rest_threads=$6
here=$(dirname "$(realpath "$0")")
rm -rf "$work"
mkdir -p "$work"
cd "$work"
export TRUNK_LEVEL=$level ORIG=$grt TRUNK_GROUPS=$PWD/groups.json
step() {
  local name=$1 in=$2 step_out=$3
  shift 3
  env STEP="$name" IN="$in" OUT="$step_out" "$@" openroad -python -no_init "$here/trunk_route.py" > "$step_out.log" 2>&1 \
    || { echo "trunk_route: step $name failed, see $step_out.log"; tail -5 "$step_out.log"; exit 1; }
  [ -f "$step_out" ] || { echo "trunk_route: step $name wrote no database"; tail -5 "$step_out.log"; exit 1; }
  grep -E '^(plan|step) |^    [^ ]+ M[0-9]+( -?[0-9]+){4}$' "$step_out.log" || true
}
# Pin access, found once for every step (see flow/common/trunk_route.py)
step access "$grt" "$PWD/access.odb" THREADS="$group_threads"
grep '^access' access.odb.log || { echo "trunk_route: no pin access written"; exit 1; }
STEP=plan THREADS=$group_threads openroad -python -no_init "$here/trunk_route.py" > plan.log 2>&1 \
  || { echo "trunk_route: plan failed"; tail -5 plan.log; exit 1; }
grep '^plan' plan.log || { echo "trunk_route: plan wrote no groups"; exit 1; }
groups=$(python3 -c 'import json; print(len(json.load(open("groups.json"))))')
previous=$PWD/access.odb
for k in $(seq 1 "$groups"); do
  step "$k" "$previous" "$PWD/group$k.odb" THREADS="$group_threads"
  previous=$PWD/group$k.odb
done
# Nets whose own pins' holes joined: routed again with smaller holes
for reach in 0.45 0.3; do
  nets=$(cat "$previous.offending")
  [ -n "$nets" ] || break
  step fix "$previous" "$PWD/fix_$reach.odb" THREADS="$group_threads" REACH="$reach" FIX_NETS="$nets"
  previous=$PWD/fix_$reach.odb
done
left=$(cat "$previous.offending")
echo "trunk_route: trunk nets with a segment off the trunk layers before the rest step: ${left:-none}"
step rest "$previous" "$PWD/rest.odb" THREADS="$rest_threads"
cp "$PWD/rest.odb" "$out"
