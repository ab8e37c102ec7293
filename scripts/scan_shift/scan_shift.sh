#!/usr/bin/env bash
# Scan shift simulation through every chain of a stitched netlist
set -uo pipefail
cd "$(dirname "$0")/../.."

level=${1:-}
build=${OWN_BUILD:-build/own}
results=${BUILD:-build}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
here=scripts/scan_shift
out=$build/scan_shift/$level

fail() {
  echo "scan shift $level: FAIL $*" >&2
  exit 1
}

# The netlist of a level after stitching: a file given on the command line, else the latest
# stage that the back end has written, as Verilog or as a database to write it from.
find_netlist() {
  local design=$1
  local given=$2
  local candidate
  local found=""
  if [ -n "$given" ]; then
    [ -s "$given" ] || fail "missing or empty file $given"
    found=$given
  else
    for candidate in 6_final.v 6_final.odb 4_cts.v 4_cts.odb 3_place.odb; do
      if [ -s "$results/$design/$candidate" ]; then
        found=$results/$design/$candidate
        break
      fi
    done
    [ -n "$found" ] || fail "no stitched netlist of $design yet: none of 6_final.v, 6_final.odb, 4_cts.v, 4_cts.odb, 3_place.odb in $results/$design"
  fi
  if [[ $found == *.odb ]]; then
    SCAN_DB=$found SCAN_NETLIST=$out/$design.v openroad -no_init -exit $here/write_netlist.tcl \
      > "$out/write_$design.log" 2>&1 || fail "OpenROAD could not write a netlist from $found, see $out/write_$design.log"
    grep '^write_netlist:' "$out/write_$design.log" >&2
    [ -s "$out/$design.v" ] || fail "OpenROAD wrote no netlist from $found"
    found=$out/$design.v
  fi
  echo "scan shift $level: $design from $found" >&2
  echo "$found"
}

kit_models=("$kit"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_*.v "$kit"/empty.v)
ram_models=(rtl/models/fakeram*.sv rtl/models/fakeregfile*.sv)
for file in "${kit_models[@]}" "${ram_models[@]}"; do
  [ -s "$file" ] || fail "missing model $file"
done

case $level in
  lane|top) ;;
  *)
    echo "usage: scan_shift.sh lane [NETLIST] | top [TOP_NETLIST [LANE_NETLIST]]"
    exit 2
    ;;
esac
rm -rf "$out"
mkdir -p "$out"
start=$SECONDS

case $level in
  lane)
    top=senna_lane
    chains=4
    groups=(0-3)
    lanes=(0-3)
    netlists=$(find_netlist senna_lane "${2:-}") || exit 1
    ;;
  top)
    top=senna_re
    chains=20
    groups=(0-3 4-7 8-11 12-15 16-19)
    lanes=(0-3 4-7 8-11 12-15)
    top_netlist=$(find_netlist senna_re "${2:-}") || exit 1
    lane_netlist=$(find_netlist senna_lane "${3:-}") || exit 1
    netlists="$top_netlist $lane_netlist"
    ;;
esac

# Chains
# The four chains of a lane differ in length by one flop at most. Each group of chains runs on
# its own scan cone of the netlist, which shifts as the whole netlist does in a fraction of the
# time. The top's groups are one lane each and the top's own chains, run side by side.
python3 $here/scan_chains.py --top $top --chains $chains --groups "${groups[@]}" --balanced "${lanes[@]}" \
  --kit-models "${kit_models[@]}" --models "${ram_models[@]}" --clocks clk apb_pclk --out "$out" $netlists \
  | tee "$out/chains.log"
[ "${PIPESTATUS[0]}" -eq 0 ] || fail "the chain trace refused the netlist"

# Simulation of one group, with its verdict in the group's folder
simulate() {
  local folder=$1
  local first=$2
  local longest=0
  local count=0
  local length
  local parity
  local status
  while read -r length parity; do
    [ $((16#$length)) -gt $longest ] && longest=$((16#$length))
    count=$((count + 1))
  done < "$folder/chains.mem"
  if ! python3 scripts/fourstate/kit_flavours.py --models "${kit_models[@]}" --out "$folder/flavours.v" "$folder/cone.v" \
    > "$folder/flavours.log" 2>&1; then
    echo "no simulation model for every cell, see $folder/flavours.log" > "$folder/problem"
    return
  fi
  iverilog -g2012 -o "$folder/sim.vvp" -s scan_shift_tb -Pscan_shift_tb.CHAINS=$count -Pscan_shift_tb.FIRST=$first \
    -Pscan_shift_tb.DEPTH=$((longest + 256)) $here/scan_shift_tb.sv "$folder/dut.sv" "$folder/cone.v" \
    "${ram_models[@]}" "${kit_models[@]}" "$folder/flavours.v" > "$folder/compile.log" 2>&1
  status=$?
  grep -E 'error|sorry' "$folder/compile.log" | grep -v 'sorry: ifnone with an edge-sensitive path' \
    > "$folder/compile_problems.log"
  if [ $status -ne 0 ] || [ -s "$folder/compile_problems.log" ]; then
    echo "Icarus could not compile the netlist, see $folder/compile.log" > "$folder/problem"
    return
  fi
  timeout 1200 vvp -n "$folder/sim.vvp" +chains="$folder/chains.mem" > "$folder/sim.log" 2>&1
  status=$?
  if [ $status -eq 124 ]; then
    echo "simulation timed out, see $folder/sim.log" > "$folder/problem"
  elif [ $status -ne 0 ] || ! grep -q '^SCAN SHIFT PASS' "$folder/sim.log"; then
    echo "see $folder/sim.log" > "$folder/problem"
  fi
}

threads=${THREADS:-4}
for number in "${!groups[@]}"; do
  simulate "$out/group$number" "${groups[$number]%-*}" &
  while [ "$(jobs -rp | wc -l)" -ge "$threads" ]; do
    wait -n
  done
done
wait

# Verdict
problems=0
longest=0
for number in "${!groups[@]}"; do
  folder=$out/group$number
  grep -h '^scan shift:' "$folder/sim.log" 2>/dev/null
  if [ -e "$folder/problem" ]; then
    grep -hE 'SCAN SHIFT FAIL' "$folder/sim.log" 2>/dev/null
    echo "scan shift $level: chains ${groups[$number]}: $(cat "$folder/problem")" >&2
    problems=$((problems + 1))
  fi
  while read -r length parity; do
    [ $((16#$length)) -gt $longest ] && longest=$((16#$length))
  done < "$folder/chains.mem"
done
[ $problems -eq 0 ] || fail "$problems of ${#groups[@]} groups of chains"
echo "scan shift $level: PASS, $chains chains of at most $longest flops, in $((SECONDS - start)) s"
