#!/usr/bin/env bash
# ============================================================================
# run.sh : proofs of the slot's RETIRE timing form
# ============================================================================
# Usage: tests/formal/run.sh [-o DIR] [SLOT_RTL]
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/formal
while getopts "o:" option; do
    case $option in
        o) out=$OPTARG ;;
        *) exit 2 ;;
    esac
done
shift $((OPTIND - 1))
slot=${1:-rtl/top/psrt_slot.sv}
mkdir -p "$out"

prove() {
    local name=$1
    if ! yosys -q -l "$out/$name.log" "$out/$name.ys" > /dev/null 2>&1; then
        echo "formal: $name failed, see $out/$name.log"
        grep -h "ERROR\|FAIL" "$out/$name.log" | head -5
        return 1
    fi
    if ! grep -q "SAT proof finished - no model found: SUCCESS" "$out/$name.log"; then
        echo "formal: $name gave no proof, see $out/$name.log"
        return 1
    fi
    echo "formal: $name proved"
}

# Slot step
# Both forms, with their registers turned into ports, take the same state
# where it is defined. Every output and next state must then agree, and a
# following batch's tag and owner only while it is valid.
python3 tests/formal/gen_slot_step.py "$out/slot_step.sv"
cat > "$out/slot_step.ys" <<EOF
read_slang tests/formal/psrt_slot_ref.sv --top psrt_slot_ref
proc
expose -evert-dff t:\$dff
rename psrt_slot_ref slot_ref_c
design -stash ref
read_slang $slot --top psrt_slot
proc
expose -evert-dff t:\$dff
rename psrt_slot slot_new_c
design -copy-from ref -as slot_ref_c slot_ref_c
read_verilog -sv -formal $out/slot_step.sv
hierarchy -top slot_step
proc
chformal -lower
flatten
opt -fast
sat -prove-asserts -set-assumes -verify
EOF

# Top step
# The top is cut at its registers, partitions and reset synchronizer. Two
# copies share every input but select_b and select_b_slot, and the splice
# slot has no valid following batch. Every output and next state must
# agree, apart from the ID lanes of the splice beat that are not kept.
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("designs/psrt_top.json"))["files"]))')
rtl=${rtl/rtl\/top\/psrt_slot.sv/$slot}
cat > "$out/top_cut.ys" <<EOF
read_slang rtl/sram/fakeregfile_128x64.sv $rtl --top psrt_top --blackboxed-module psrt_part --blackboxed-module psrt_reset_sync
hierarchy -top psrt_top
proc
memory
flatten
opt_clean -purge
async2sync
dffunmap
expose -evert t:psrt_part t:psrt_reset_sync
expose -evert-dff t:\$dff
opt_clean
rename psrt_top psrt_top_comb
select -assert-none t:\$dff t:psrt_part t:psrt_reset_sync
write_rtlil $out/top_cut.il
write_json $out/top_cut.json
EOF
if ! yosys -q -l "$out/top_cut.log" "$out/top_cut.ys" > /dev/null 2>&1; then
    echo "formal: top_cut failed, see $out/top_cut.log"
    exit 1
fi
python3 tests/formal/gen_follow_pair.py "$out/top_cut.json" "$out/follow_pair.sv"
cat > "$out/follow_pair.ys" <<EOF
read_rtlil $out/top_cut.il
read_verilog -sv -formal $out/follow_pair.sv
hierarchy -top follow_pair
proc
chformal -lower
flatten
opt -fast
opt_merge
sat -prove-asserts -set-assumes -verify
EOF

status=0
prove slot_step || status=1
prove follow_pair || status=1
exit $status
