#!/usr/bin/env bash
# ============================================================================
# xcheck.sh : four-state reset simulation of the block in Icarus
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/xcheck
mkdir -p "$out"
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("designs/psrt_top.json"))["files"]))')
iverilog -g2012 -o "$out/xcheck.vvp" -s psrt_xcheck_tb rtl/sram/fakeregfile_128x64.sv $rtl tests/xcheck/psrt_xcheck_tb.sv > "$out/compile.log" 2>&1 || { tail -20 "$out/compile.log"; exit 1; }

# Sampling before the reset has acted must find unknowns, or the check is blind
vvp -n "$out/xcheck.vvp" +before_reset > "$out/before_reset.log"
if ! grep -q "^XCHECK FAIL" "$out/before_reset.log"; then
    echo "xcheck: the check found no unknown output before reset"
    exit 1
fi

vvp -n "$out/xcheck.vvp" > "$out/xcheck.log"
grep "^XCHECK" "$out/xcheck.log"
grep -q "^XCHECK PASS" "$out/xcheck.log"
