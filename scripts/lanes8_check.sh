#!/usr/bin/env bash
# Eight-lane check against the model

set -uo pipefail
cd "$(dirname "$0")/.."

usage="usage: scripts/lanes8_check.sh [--patch FILE | --netlist FILE] [--change-expected WORD]"
hook=tools/fourstate_sim.sh
bench=tests/lanes8/rxbf_lanes8_tb.sv

fail() {
    echo "lanes8_check: $*"
    echo "lanes8_check: FAIL"
    exit 1
}

# Read the arguments
patch_file=""
netlist=""
changed_word=""
while [ $# -gt 0 ]; do
    case "$1" in
        --patch)
            patch_file=${2:-}
            [ -f "$patch_file" ] || fail "patch '$patch_file' not found"
            shift 2 ;;
        --netlist)
            netlist=${2:-}
            [ -f "$netlist" ] || fail "netlist '$netlist' not found"
            shift 2 ;;
        --change-expected)
            changed_word=${2:-}
            [[ "$changed_word" =~ ^[0-9]+$ ]] || fail "--change-expected needs a word number ($usage)"
            shift 2 ;;
        *)
            fail "unexpected argument $1 ($usage)" ;;
    esac
done
[ -n "$patch_file" ] && [ -n "$netlist" ] && fail "give a patch or a netlist, not both ($usage)"
[ -x $hook ] || fail "$hook not found"
[ -f $bench ] || fail "$bench not found"
if [ -n "$netlist" ]; then
    grep -q "^module rxbf" "$netlist" || fail "$netlist holds no module rxbf"
    grep -q "fakeram_256x128 .*g_pair_lane" "$netlist" || fail "$netlist was not synthesized at LANES = 8"
fi

name=rtl
[ -n "$patch_file" ] && name=$(basename "$patch_file" .patch)
[ -n "$netlist" ] && name=netlist
[ -n "$changed_word" ] && name=${name}_expected_$changed_word
dir=build/lanes8_check/$name
rm -rf "$dir"
mkdir -p "$dir"

# Write the workload from the model at 8 lanes
echo "lanes8_check: writing the 8-lane workload from the model"
python3 model/gen_workload.py --lanes 8 --output "$dir/vectors" > "$dir/vectors.log" 2>&1 \
    || { cat "$dir/vectors.log"; fail "the model could not write the workload"; }
tail -1 "$dir/vectors.log" | sed 's/^/lanes8_check: /'

# Change one expected word where asked, to see the check fail
if [ -n "$changed_word" ]; then
    expected=$dir/vectors/expected_cascade.hex
    [ "$changed_word" -lt "$(wc -l < "$expected")" ] || fail "word $changed_word is beyond $expected"
    python3 - "$expected" "$changed_word" <<'EOF' || fail "could not change word $changed_word"
import sys
path, index = sys.argv[1], int(sys.argv[2])
lines = open(path).read().split()
width = len(lines[index])
lines[index] = f"{int(lines[index], 16) ^ 1:0{width}x}"
open(path, "w").write("".join(line + "\n" for line in lines))
EOF
    echo "lanes8_check: expected cascade word $changed_word changed in its lowest bit"
fi

# List the design: the RTL, a patched copy of it, or a netlist synthesized at LANES = 8
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
python3 scripts/cell_models.py --kit "$kit" --out "$dir/asap7_cells.v" > "$dir/cells.log" 2>&1 \
    || { cat "$dir/cells.log"; fail "no cell models"; }
list=$dir/files.f
echo "$dir/asap7_cells.v" > "$list"
ls models/*.v >> "$list" || fail "no memory models in models/"
gates=0
if [ -n "$netlist" ]; then
    echo "$netlist" >> "$list"
    gates=1

    # Take the parameter off the bench's instance, because the netlist has none left
    sed '/^  rxbf #($/,/^  ) dut ($/c\  rxbf dut (' $bench > "$dir/$(basename $bench)"
    grep -q "^  rxbf dut ($" "$dir/$(basename $bench)" || fail "could not take the parameter off the bench"
    bench=$dir/$(basename $bench)
else
    files=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') \
        || fail "design.json lists no RTL files"
    if [ -n "$patch_file" ]; then
        mkdir -p "$dir/copy"
        for file in $files; do
            mkdir -p "$dir/copy/$(dirname "$file")"
            cp "$file" "$dir/copy/$file" || fail "$file not found"
        done
        echo "lanes8_check: applying $patch_file to a copy of the RTL"
        patch -p1 -d "$dir/copy" < "$patch_file" > "$dir/patch.log" 2>&1 \
            || { cat "$dir/patch.log"; fail "patch does not apply"; }
        files=$(echo "$files" | sed "s|^|$dir/copy/|")
    fi
    for file in $files; do
        [ -f "$file" ] || fail "$file not found"
        echo "$file"
    done >> "$list"
fi
echo $bench >> "$list"

# Simulate, showing the bench's progress as it runs
log=$dir/sim.log
echo "lanes8_check: simulating the $name design at LANES = 8, log in $log"
start=$(date +%s)
SIM_GATES=$gates SIM_TIMEOUT=${SIM_TIMEOUT:-900} $hook "$list" rxbf_lanes8_tb "+vectors=$(pwd)/$dir/vectors" 2>&1 \
    | tee "$log" | grep --line-buffered -E "^(lanes8|fourstate_sim):|ERROR|FATAL|Error|error:"
status=${PIPESTATUS[0]}
seconds=$(( $(date +%s) - start ))

# Pass only on a clean exit whose last word from the bench is a pass
last=$(grep -E "^LANES8 (PASS|FAIL)$" "$log" | tail -1)
if [ $status -ne 0 ]; then
    fail "$name: simulator exited with $status after $seconds s"
elif [ "$last" != "LANES8 PASS" ] || grep -q "LANES8 FAIL" "$log"; then
    fail "$name: the bench did not pass (${last:-no verdict}) after $seconds s"
fi
grep -q "^lanes8: .* cascade words and .* envelope words compared" "$log" || fail "$name: no tally in $log"
echo "lanes8_check: $name: PASS in $seconds s"
