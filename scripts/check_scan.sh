#!/usr/bin/env bash
# ============================================================================
# check_scan.sh : shift simulation through every scan chain
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

top=${SCAN_TOP_NETLIST:-build/psrt_top/final.v}
part=${SCAN_PART_NETLIST:-build/psrt_part/final.v}
out=${SCAN_OUT:-build/h4_scan}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7

for file in "$top" "$part"; do
    if [ ! -s "$file" ]; then
        echo "SCAN FAIL netlist $file is missing"
        exit 1
    fi
done
rm -rf "$out"
mkdir -p "$out"
echo "scan: top $top, partition $part (eight instances)"

# Cell models
# Yosys builds each cell's model from its Liberty function. The clock gates
# have none and stay undefined, so a netlist that uses one fails to compile.
# Tap, filler and decap cells have only supply pins and get empty modules.
libs=$(ls "$platform"/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_TT_nldm_2*.lib* | grep -v 250407)
read_models=""
read_blackboxes=""
for lib in $libs; do
    read_models+="read_liberty -overwrite -ignore_miss_func $lib; "
    read_blackboxes+="read_liberty -lib $lib; "
done
yosys -q -l "$out/models.log" -p "$read_models write_verilog -noattr $out/cells.v" > /dev/null
grep -h "^MACRO" "$platform"/lef/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef \
    | awk '$2 ~ /^(TAPCELL|FILLER|DECAP)/ { print "module " $2 " ();\nendmodule" }' > "$out/physical.v"

# Chains traced in the netlist
yosys -q -l "$out/netlist.log" -p "$read_blackboxes read_liberty -lib $platform/lib/NLDM/fakeregfile_128x64.lib; \
    read_verilog -lib $out/physical.v; read_verilog $part $top; hierarchy -check -top psrt_top; \
    write_json $out/netlist.json" > /dev/null

# A broken chain is simulated too, over the longest shift that the testbench
# holds, to show where the pattern stops
if python3 scripts/scan_chains.py "$out/netlist.json" > "$out/trace.log"; then
    longest=$(awk '/^TRACE chain/ { if ($5 > longest) longest = $5 } END { print longest }' "$out/trace.log")
else
    longest=16000
fi
cat "$out/trace.log"

# Shift simulation
# The partition is compiled once as a hierarchical block and shared by the
# eight instances, which cuts the build from 12 to 3 minutes. The C++ is
# built without optimization for the same reason.
cat > "$out/blocks.vlt" <<EOF
\`verilator_config
hier_block -module "psrt_part"
EOF
verilator --binary --timing --hierarchical -j 2 --top-module psrt_scan_tb \
    -Wno-fatal -Wno-lint -Wno-style --x-initial unique \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    -Mdir "$out/obj" -o psrt_scan_tb "$out/blocks.vlt" \
    tests/scan/psrt_scan_tb.sv rtl/sram/fakeregfile_128x64.sv "$out/cells.v" "$out/physical.v" \
    "$part" "$top" > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; echo "SCAN FAIL simulation build"; exit 1; }

# Every chain is filled from a random state and then carries its pattern for
# at least 300 cycles beyond its length
"$out/obj/psrt_scan_tb" +cycles=$((longest + 300)) +verilator+rand+reset+2 > "$out/shift.log" \
    || { echo "SCAN FAIL simulation stopped"; exit 1; }
grep "^SCAN" "$out/shift.log"
python3 scripts/scan_chains.py "$out/netlist.json" "$out/shift.log" | grep -v "^TRACE chain" | tee "$out/result.log"
grep -q "^SCAN PASS" "$out/result.log"
