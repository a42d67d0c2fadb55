#!/bin/sh
# Murphi model checks

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work=${MURPHI_BUILD:-$root/build/murphi}
threads=4
limit=300
mkdir -p "$work"

failures=0

# Check one model variant: name, model file, sed script for its constants
check() {
    name=$1
    model=$2
    edit=$3
    echo "murphi: $name"
    sed "$edit" "$here/$model" > "$work/$name.m"
    if ! rumur --threads $threads --output "$work/$name.c" "$work/$name.m" > "$work/$name.rumur.log" 2>&1; then
        echo "murphi: $name FAILED to generate, see $work/$name.rumur.log"
        failures=$((failures + 1))
        return
    fi
    if ! cc -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread > "$work/$name.cc.log" 2>&1; then
        echo "murphi: $name FAILED to compile, see $work/$name.cc.log"
        failures=$((failures + 1))
        return
    fi
    start=$(date +%s)
    timeout $limit "$work/$name" > "$work/$name.log" 2>&1
    status=$?
    seconds=$(( $(date +%s) - start ))
    states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$work/$name.log" | tail -1)
    if [ $status -eq 0 ] && grep -q 'No error found' "$work/$name.log"; then
        echo "murphi: $name passed, $states, ${seconds} s"
    elif [ $status -eq 124 ]; then
        echo "murphi: $name FAILED, over $limit s"
        failures=$((failures + 1))
    else
        echo "murphi: $name FAILED, $states, see $work/$name.log"
        grep -A2 'error trace for' "$work/$name.log" | sed 's/^/    /'
        failures=$((failures + 1))
    fi
}

check ownership_a ownership.m ''
check ownership_b ownership.m 's/REVISION_B: false/REVISION_B: true/'
check ownership_a_long ownership.m 's/PERIODS: 2/PERIODS: 3/;s/CORE_RESETS: 1/CORE_RESETS: 2/'
check ownership_b_long ownership.m 's/REVISION_B: false/REVISION_B: true/;s/PERIODS: 2/PERIODS: 3/;s/CORE_RESETS: 1/CORE_RESETS: 2/'
check issue_256 issue.m ''
check issue_16 issue.m 's/  STAGES: 4;/  STAGES: 2;/;s/  POINTS: 256;/  POINTS: 16;/;s/  QUARTER: 64;/  QUARTER: 4;/'

if [ $failures -ne 0 ]; then
    echo "murphi: $failures model run(s) FAILED"
    exit 1
fi
echo "murphi: all model runs passed"
