#!/usr/bin/env bash
# Hold endpoints of the flat timing of both levels, for the routed ECO: flat_hold.sh OUT TOP_DIR LANE_DIR
set -euo pipefail
out=$1
top=$2
lane=$3
work=$out.sessions
rm -rf "$work"
mkdir -p "$work"

# One session a corner in functional mode, side by side
for corner in slow typical fast; do
  env FLAT_CORNER=$corner SIGNOFF_MODE=func FLAT_HOLD_LIST=$work/$corner.txt \
    FLAT_TOP_NETLIST=$top/6_final.v FLAT_TOP_SPEF=$top/6_final.spef \
    FLAT_LANE_NETLIST=$lane/6_final.v FLAT_LANE_SPEF=$lane/6_final.spef \
    sta -no_init -no_splash -threads 1 -exit scripts/flat_timing.tcl > "$work/$corner.log" 2>&1 &
done
status=0
for job in $(jobs -p); do
  wait "$job" || status=1
done
for corner in slow typical fast; do
  if [ $status -ne 0 ] || [ ! -f "$work/$corner.txt" ] || grep -q '^flat_timing: FAIL' "$work/$corner.log"; then
    echo "flat_hold: the $corner session failed"
    grep '^flat_timing: FAIL' "$work/$corner.log" || tail -n 5 "$work/$corner.log"
    exit 1
  fi
done

# Worst slack of each pin over the corners
sort -k2,2g "$work"/slow.txt "$work"/typical.txt "$work"/fast.txt | sort -s -u -k1,1 | sort -k2,2g > "$out"
echo "flat_hold: $(wc -l < "$out") register pins under the margin, worst $(head -n 1 "$out" || true)"
