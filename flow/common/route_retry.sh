#!/bin/bash
# A router stage, run again while its router stops on pins with no access point (DRT-1231): each time, the nets
# of the pins named lose their wires (flow/common/unwire_pins.py) and the stage starts again from that database.
# Usage: route_retry.sh TRIES LOG DB_VAR FIRST_DB RETRY_DB -- COMMAND...
# The stage reads its routed database from the variable DB_VAR: FIRST_DB the first time, then RETRY_DB, which
# is written from the database of the try before (RETRY_DB may be FIRST_DB, for a stage that reads a fixed
# file). The stage's output goes to LOG; any other failure, or one more stop after TRIES tries, fails.
set -uo pipefail
[ $# -ge 7 ] && [ "$6" = "--" ] || { echo "usage: route_retry.sh TRIES LOG DB_VAR FIRST_DB RETRY_DB -- COMMAND..." >&2; exit 2; }
tries=$1 log=$2 db_var=$3 first=$4 retry=$5
shift 6
here=$(dirname "$(realpath "$0")")
current=$first
for try in $(seq 1 "$tries"); do
  env "$db_var=$current" "$@" > "$log" 2>&1 && exit 0
  pins=$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$/\1/p' "$log" | sort -u)
  if [ -z "$pins" ]; then
    echo "route_retry: try $try failed, not on DRT-1231; see $log"
    tail -n 20 "$log"
    exit 1
  fi
  cp "$log" "$log.try$try"
  echo "route_retry: try $try stopped on $(echo "$pins" | wc -l) pins with no access point:" $pins
  IN=$current OUT=$retry PINS="$pins" openroad -python -no_init "$here/unwire_pins.py" > "$log.unwire$try" 2>&1 \
    || { echo "route_retry: unwire_pins failed"; tail -n 5 "$log.unwire$try"; exit 1; }
  grep '^unwire_pins' "$log.unwire$try"
  current=$retry
done
echo "route_retry: still stopping after $tries tries; see $log"
exit 1
