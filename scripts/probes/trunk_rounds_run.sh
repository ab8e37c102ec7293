#!/bin/bash
# Probe driver, not in the flow: scripts/probes/trunk_rounds.py step by step, each step in an openroad session of
# its own. Usage: trunk_rounds_run.sh LEVEL GRT_DB WORK_DIR [THREADS]
# LEVEL is lane or top, GRT_DB the level's global-routed database (5_1_grt.odb). The groups' steps and the fix
# steps run at THREADS (default 4), the rest step at 8. Each step's log, database and offending nets stay in
# WORK_DIR; the last database is WORK_DIR/rest.odb.
set -euo pipefail
level=$1
grt=$(realpath "$2")
work=$3
threads=${4:-4}
here=$(dirname "$(realpath "$0")")
mkdir -p "$work"
cd "$work"
export PROBE_LEVEL=$level ORIG=$grt TRUNK_GROUPS=$PWD/groups.json
step() {
  local name=$1 in=$2 out=$3
  shift 3
  env STEP="$name" IN="$in" OUT="$out" "$@" openroad -python -no_init "$here/trunk_rounds.py" > "$out.log" 2>&1 \
    || { echo "step $name failed, see $out.log"; tail -5 "$out.log"; exit 1; }
  grep -E '^(plan|step) |^    [^ ]+ M[0-9]+( -?[0-9]+){4}$' "$out.log" || true
}
STEP=plan THREADS=$threads openroad -python -no_init "$here/trunk_rounds.py" > plan.log 2>&1 \
  || { echo "plan failed"; tail -5 plan.log; exit 1; }
grep '^plan' plan.log
groups=$(python3 -c 'import json; print(len(json.load(open("groups.json"))))')
previous=$grt
for k in $(seq 1 "$groups"); do
  step "$k" "$previous" "$PWD/group$k.odb" THREADS="$threads"
  previous=$PWD/group$k.odb
done
# Nets whose own pins' holes joined: routed again with smaller holes
for reach in 0.45 0.3; do
  nets=$(cat "$previous.offending")
  [ -n "$nets" ] || break
  step fix "$previous" "$PWD/fix_$reach.odb" THREADS="$threads" REACH="$reach" FIX_NETS="$nets"
  previous=$PWD/fix_$reach.odb
done
step rest "$previous" "$PWD/rest.odb" THREADS=8
