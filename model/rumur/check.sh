#!/bin/bash
# usage: check.sh MODEL NAME EXPECT OUTDIR THREADS [CONSTANT=VALUE ...]
# EXPECT is "pass", or text that the verifier's error report must contain.
set -u

model=$1
name=$2
expect=$3
out=$4
threads=$5
shift 5
limit=300

mkdir -p "$out"
source="$out/$name.m"
cp "$model" "$source"

# constants of this run
for setting in "$@"; do
    constant=${setting%%=*}
    value=${setting#*=}
    if ! grep -q "^  $constant : .*;" "$source"; then
        echo "$name: FAIL, no constant $constant in $model"
        exit 1
    fi
    sed -i "s/^  $constant : .*;/  $constant : $value;/" "$source"
done

rumur --quiet --threads "$threads" --deadlock-detection stuck --colour off \
    --output "$out/$name.c" "$source" || { echo "$name: FAIL, rumur"; exit 1; }
cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread || { echo "$name: FAIL, cc"; exit 1; }

start=$(date +%s)
timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
explored=$(grep -o '[0-9]* states, [0-9]* rules fired' "$out/$name.log" | head -1)

if [ "$status" -eq 124 ]; then
    echo "$name: FAIL, not finished in $limit s"
    exit 1
fi

if [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q "No error found" "$out/$name.log"; then
        echo "$name: pass, $explored, $seconds s"
        exit 0
    fi
    echo "$name: FAIL, see $out/$name.log"
    grep -m 3 "Assertion failed\|violated\|failed\|read of undefined" "$out/$name.log"
    exit 1
fi

if [ "$status" -ne 0 ] && grep -q -- "$expect" "$out/$name.log"; then
    echo "$name: fails as expected ($expect), $explored, $seconds s"
    exit 0
fi
echo "$name: FAIL, expected the error \"$expect\", see $out/$name.log"
exit 1
