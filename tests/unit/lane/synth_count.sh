#!/usr/bin/env bash
# Generic synthesis of senna_lane for cell and flop counts, with the macros and the clock gate as black boxes
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${1:-$root/build/lane_rtl}/synth
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
mkdir -p "$build"
rtl=$root/rtl

cat > "$build/lane.ys" <<SCRIPT
read_liberty -lib $kit/lib/NLDM/fakeram7_64x256.lib
read_liberty -lib $kit/lib/NLDM/fakeram7_128x64.lib
read_liberty -lib $kit/lib/NLDM/fakeregfile_128x64.lib
read_liberty -lib $kit/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_slang $rtl/senna_tables_pkg.sv $rtl/senna_lane.sv $rtl/senna_lane_load.sv $rtl/senna_issue.sv \
  $rtl/senna_ctx_store.sv $rtl/senna_update.sv $rtl/senna_accum.sv $rtl/senna_lane_results.sv \
  $rtl/senna_walker.sv $rtl/senna_walker_context.sv $rtl/senna_clock_gate.sv \
  $rtl/senna_level_ram.sv $rtl/senna_snap_ram.sv $rtl/senna_ctx_ram.sv --top senna_lane
synth -top senna_lane -flatten
abc
opt_clean
tee -o $build/lane.stat stat
check -assert
SCRIPT
yosys -q -l "$build/lane.log" -s "$build/lane.ys" > /dev/null
cat "$build/lane.stat"
