#!/usr/bin/env bash
# ============================================================================
# bench_sweep.sh : testbench runs of the merge top over many seeds
# ============================================================================
# Usage: scripts/bench_sweep.sh [-o DIR] [-j JOBS] [-s FIRST-LAST] [TEST | +test=TEST ...]
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/bench_sweep
jobs=3
seeds=1-30
while getopts "o:j:s:" option; do
    case $option in
        o) out=$OPTARG ;;
        j) jobs=$OPTARG ;;
        s) seeds=$OPTARG ;;
        *) exit 2 ;;
    esac
done
shift $((OPTIND - 1))
first_seed=${seeds%-*}
last_seed=${seeds#*-}

# Sources and runs
read_design() {
    python3 -c 'import json, sys; d = json.load(open("designs/psrt_top.json")); print("\n".join(eval(sys.argv[1])))' "$1"
}
rtl=$(read_design 'd["files"]')
bench=$(read_design 'd["bench"]["files"]')
# The partition window checks reach inside the design, so they stay out of
# the sign-off bench and are bound here, where the partitions are RTL
watch="tb/part/psrt_part_ref_pkg.sv tb/psrt_part_watch.sv"
mapfile -t runs < <(read_design 'd["bench"]["plusargs"]')
period=$(read_design '[str(d["clocks"][0]["period_ns"])]')
if [ ${#runs[@]} -eq 0 ]; then
    echo "bench_sweep: no runs in designs/psrt_top.json"
    exit 1
fi

# Build
mkdir -p "$out/logs"
# shellcheck disable=SC2086
if ! verilator --binary --timing --timescale 1ns/1ps -j "$jobs" \
        -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
        --Mdir "$out/obj" --top-module psrt_tb -o bench \
        rtl/sram/fakeregfile_128x64.sv $rtl $bench $watch > "$out/build.log" 2>&1; then
    tail -20 "$out/build.log"
    echo "bench_sweep: build failed, see $out/build.log"
    exit 1
fi

# Runs of the named tests, or of all. An argument such as +test=skip_latency
# adds a run that the sign-off bench does not hold.
names=()
for argument in "$@"; do
    case $argument in
        +test=*) runs+=("$argument"); names+=("${argument#+test=}") ;;
        *) names+=("$argument") ;;
    esac
done
list="$out/runs.txt"
: > "$list"
for plusargs in "${runs[@]}"; do
    name=${plusargs%% *}
    name=${name#+test=}
    if [ ${#names[@]} -gt 0 ] && [[ ! " ${names[*]} " == *" $name "* ]]; then
        continue
    fi
    for seed in $(seq "$first_seed" "$last_seed"); do
        echo "$name $seed $plusargs" >> "$list"
    done
done
if [ ! -s "$list" ]; then
    echo "bench_sweep: no run matches $*"
    exit 1
fi

run_one() {
    local name=$1 seed=$2
    shift 2
    local log="$OUT/logs/$name.$seed.log"
    # A run that hangs or crashes leaves no BENCH PASS line and fails
    # shellcheck disable=SC2068
    timeout 120 "$OUT/obj/bench" $@ "+seed=$seed" +windows "+period_ns=$PERIOD" > "$log" 2>&1 || true
    if [ "$(grep -v '^\s*$' "$log" | grep -v '^- ' | tail -1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
        echo "PASS $name $seed"
    else
        local first
        first=$(grep -m1 -E "BENCH FAIL|%Error|Assertion|error" "$log" || true)
        echo "FAIL $name $seed ${first:-no BENCH PASS line (crash or time-out)}"
    fi
}
export -f run_one
export OUT="$out" PERIOD="$period"

xargs -P "$jobs" -L 1 bash -c 'run_one "$@"' _ < "$list" | sort -k2,2 -k3,3n > "$out/results.txt"

passed=$(grep -c "^PASS" "$out/results.txt" || true)
total=$(wc -l < "$list")
grep "^FAIL" "$out/results.txt" || true
echo "bench_sweep: $passed of $total runs passed (seeds $first_seed to $last_seed)"
[ "$passed" -eq "$total" ]
