#!/bin/bash
# Writes the short excerpt of a finished `make signoff` that runs/ keeps: the summary, each sign-off log's check,
# note, figures and verdict lines, the own checks' results, the trunk layer rule's lines and the flat timing
# tables. Usage: scripts/signoff_excerpt.sh BUILD_DIR "first line" > runs/make_signoff_COMMIT.txt
# A missing file or section stops it with an error, so that an excerpt is never written short.
set -euo pipefail
build=$1
title=$2
need() {
  [ -s "$1" ] || { echo "signoff_excerpt: $1 is missing or empty" >&2; exit 1; }
}
section() {
  local text
  text=$("${@:2}") || true
  [ -n "$text" ] || { echo "signoff_excerpt: no $1" >&2; exit 1; }
  printf '%s\n' "$text"
}
for file in signoff/summary.txt signoff/lane_full.log signoff/top_full.log signoff/own_checks.log \
  own/logs/check-rules-lane.log own/logs/check-rules-top.log own/logs/flat-timing.log; do
  need "$build/$file"
done
checks='^(PASS|FAIL|OPEN|N/A|SKIP) |^        (note|fail)|^figures:|^SIGNOFF '
echo "$title"
echo "Written by scripts/signoff_excerpt.sh from build/signoff/summary.txt, the two sign-off logs' check, note, figures and verdict lines, and build/own/logs."
echo
echo "== build/signoff/summary.txt"
section summary cat "$build/signoff/summary.txt"
echo
echo "== build/signoff/lane_full.log (check lines)"
section "lane check lines" grep -E "$checks" "$build/signoff/lane_full.log"
echo
echo "== build/signoff/top_full.log (check lines)"
section "top check lines" grep -E "$checks" "$build/signoff/top_full.log"
echo
echo "== own checks"
section "own check results" grep -E '^[a-z0-9-]+: (pass|FAIL|not run)|^[0-9]+ passed' "$build/signoff/own_checks.log"
echo
echo "== trunk layer rule (build/own/logs/check-rules-lane.log, check-rules-top.log)"
section "lane trunk rule" grep -E -A11 '^(PASS|FAIL) trunks:' "$build/own/logs/check-rules-lane.log"
echo "--"
section "top trunk rule" grep -E -A11 '^(PASS|FAIL) trunks:' "$build/own/logs/check-rules-top.log"
echo
echo "== flat timing (build/own/logs/flat-timing.log)"
section "flat timing tables" sed -n '/^corner   mode/,/^flat timing:/p' "$build/own/logs/flat-timing.log"
