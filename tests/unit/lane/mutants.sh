#!/usr/bin/env bash
# Each mutant breaks one rule of the lane RTL; the stand-in bench must fail on every one.
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${1:-$root/build/lane_rtl}/mutants
threads=${THREADS:-4}
vectors=${1:-$root/build/lane_rtl}/standin.vec
test -f "$vectors" || { echo "no vectors at $vectors"; exit 1; }

mutants=(
  "no_bypass|senna_ctx_store.sv|s/read_bypass <= |(written/read_bypass <= 1'b0 \&\& |(written/"
  "dirty_kept|senna_ctx_store.sv|s/dirty\[slot\] <= '0;/dirty[slot] <= dirty[slot];/"
  "three_cycle_issue|senna_issue.sv|s/ready <= ~(grant | in_read | in_select);/ready <= ~(grant | in_read);/"
  "fixed_priority|senna_issue.sv|s/ahead\[slot\] <= slots_ahead(slot, last);/ahead[slot] <= slots_ahead(slot, SLOTS - 1);/"
  "short_shift|senna_update.sv|s/3'd2 + 3'(rate\[3:2\])/3'd1 + 3'(rate[3:2])/"
  "early_readout|senna_ctx_store.sv|s/rdo_rvalid <= rdo_read_valid;/rdo_rvalid <= rdo_valid_q;/"
  "gate_ignores_running|senna_lane.sv|s/ || (|slot_running)//"
  "snapshot_half|senna_ctx_store.sv|s/(selected_snap\[59:30\] \& {30{state_choice\[1\]}})/(selected_snap[29:0] \& {30{state_choice[1]}})/"
  "carry_lost|senna_accum.sv|s/rate_high\[slot\] <= current_high + 16'(carry_value);/rate_high[slot] <= current_high;/"
  "closing_twice|senna_accum.sv|s/ \& ~in_flight \& ~closing;/ \& ~in_flight;/"
)

failed=0
for mutant in "${mutants[@]}"; do
  IFS='|' read -r name file edit <<<"$mutant"
  dir=$build/$name
  rm -rf "$dir"
  mkdir -p "$dir"
  cp -r "$root/rtl" "$dir/rtl"
  sed -i "$edit" "$dir/rtl/$file"
  if cmp -s "$root/rtl/$file" "$dir/rtl/$file"; then
    echo "mutant $name: edit did not apply"
    failed=$((failed + 1))
    continue
  fi
  rtl=$dir/rtl
  verilator --binary --timing -j "$threads" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module lane_bench -Mdir "$dir/obj" "$here/lane_bench_pkg.sv" \
    "$rtl/senna_tables_pkg.sv" "$rtl"/senna_lane*.sv "$rtl/senna_issue.sv" "$rtl/senna_ctx_store.sv" \
    "$rtl/senna_update.sv" "$rtl/senna_accum.sv" "$rtl/senna_clock_gate.sv" "$rtl/senna_level_ram.sv" \
    "$rtl/senna_snap_ram.sv" "$rtl/senna_ctx_ram.sv" "$rtl"/models/*.sv \
    "$here/senna_walker_standin.sv" "$here/lane_bench.sv" > "$dir/build.log" 2>&1
  if timeout 300 "$dir/obj/Vlane_bench" +vectors="$vectors" > "$dir/run.log" 2>&1; then
    echo "mutant $name: bench passed, not caught"
    failed=$((failed + 1))
  else
    echo "mutant $name: caught ($(grep -m1 -E 'ERROR|Error|fatal' "$dir/run.log" | cut -c1-100))"
  fi
done
echo "$(( ${#mutants[@]} - failed )) passed, $failed failed"
test "$failed" -eq 0
