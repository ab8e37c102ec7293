#!/usr/bin/env bash
# Four-state simulation after reset, on the RTL or on the synthesized netlists
set -uo pipefail
cd "$(dirname "$0")/../.."

mode=${1:-}
build=${OWN_BUILD:-build/own}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
here=scripts/fourstate

fail() {
  echo "fourstate $mode: FAIL $*"
  exit 1
}

need() {
  for file in "$@"; do
    [ -s "$file" ] || fail "missing or empty file $file"
  done
}

# Sources
# The netlists take the kit's RVT models, our wrappers for the other flavours, and the
# RAM models of the repository. The clock gate model of rtl/models stays out, as the
# kit's own ICG model stands for that cell.
kit_models=("$kit"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_*.v "$kit"/empty.v)
ram_models=(rtl/models/fakeram*.sv rtl/models/fakeregfile*.sv)

case $mode in
  rtl)
    out=$build/fourstate/rtl
    patch_file=${2:-}
    rtl_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
      || fail "design.json unreadable"
    rtl=(rtl/models/*.sv $rtl_files)
    need design.json "${rtl[@]}"
    if [ -n "$patch_file" ]; then
      need "$patch_file"
      out=$build/fourstate/$(basename "$patch_file" .patch)
      rm -rf "$out"
      mkdir -p "$out"
      cp -r rtl "$out/rtl"
      patch -s -d "$out" -p1 < "$patch_file" || fail "patch $patch_file does not apply"
      rtl=("${rtl[@]/#/$out/}")
    fi
    top=senna_re_fourstate_tb
    sources=("$here/$top.sv" "${rtl[@]}")
    ;;
  lane)
    out=$build/fourstate/lane_netlist
    netlist=${2:-}
    [ -n "$netlist" ] || fail "no lane netlist given"
    need "$netlist" "${kit_models[@]}" "${ram_models[@]}"
    top=senna_lane_fourstate_tb
    mkdir -p "$out"
    python3 $here/kit_flavours.py --models "${kit_models[@]}" --out "$out/flavours.v" "$netlist" \
      || fail "no simulation model for every cell of $netlist"
    sources=("$here/$top.sv" "$netlist" "${ram_models[@]}" "${kit_models[@]}" "$out/flavours.v")
    ;;
  top)
    out=$build/fourstate/top_netlist
    netlist=${2:-}
    lane_netlist=${3:-}
    [ -n "$netlist" ] && [ -n "$lane_netlist" ] || fail "the top needs its netlist and the lane's"
    need "$netlist" "$lane_netlist" "${kit_models[@]}" "${ram_models[@]}"
    top=senna_re_fourstate_tb
    mkdir -p "$out"
    python3 $here/kit_flavours.py --models "${kit_models[@]}" --out "$out/flavours.v" "$netlist" "$lane_netlist" \
      || fail "no simulation model for every cell of $netlist and $lane_netlist"
    sources=("$here/$top.sv" "$netlist" "$lane_netlist" "${ram_models[@]}" "${kit_models[@]}" "$out/flavours.v")
    ;;
  *)
    echo "usage: fourstate.sh rtl [PATCH] | lane LANE_NETLIST | top TOP_NETLIST LANE_NETLIST"
    exit 2
    ;;
esac
mkdir -p "$out"

# Compile
# Two limits of Icarus are known and harmless here: always_comb blocks wake on a whole
# vector, and the kit's specify blocks are not timed. Any other complaint stops the run.
start=$SECONDS
iverilog -g2012 -o "$out/sim.vvp" -s $top "${sources[@]}" > "$out/compile.log" 2>&1
status=$?
grep -E 'error|sorry' "$out/compile.log" \
  | grep -vE 'sorry: constant selects in always_\* processes|sorry: ifnone with an edge-sensitive path' \
  > "$out/compile_problems.log"
if [ $status -ne 0 ] || [ -s "$out/compile_problems.log" ]; then
  head -20 "$out/compile_problems.log"
  fail "Icarus could not compile the sources, see $out/compile.log"
fi

# Simulate
timeout 900 vvp -n "$out/sim.vvp" > "$out/sim.log" 2>&1
status=$?
grep '^fourstate:' "$out/sim.log"
if [ $status -eq 124 ]; then
  fail "simulation timed out, see $out/sim.log"
fi
if [ $status -ne 0 ] || grep -q 'FOURSTATE FAIL' "$out/sim.log" || ! grep -qx 'FOURSTATE PASS' "$out/sim.log"; then
  grep -E 'FOURSTATE FAIL|ERROR|Error' "$out/sim.log" | head -5
  fail "see $out/sim.log"
fi
echo "fourstate $mode: PASS in $((SECONDS - start)) s"
