#!/usr/bin/env bash
# Zone start copy point check

set -uo pipefail
cd "$(dirname "$0")/.."

usage="usage: scripts/copy_point_check.sh [--source DIR | --netlist FILE]"
hook=tools/fourstate_sim.sh
bench=tests/copy_point/rxbf_copy_point_tb.sv
package=tb/rxbf_tb_pkg.sv

fail() {
    echo "copy_point: $*"
    echo "copy_point: FAIL"
    exit 1
}

# Read the arguments
source_dir=build/flow/fast/source
netlist=""
while [ $# -gt 0 ]; do
    case "$1" in
        --source)
            source_dir=${2:-}
            [ -n "$source_dir" ] || fail "--source needs a folder ($usage)"
            shift 2 ;;
        --netlist)
            netlist=${2:-}
            [ -f "$netlist" ] || fail "netlist '$netlist' not found"
            shift 2 ;;
        *)
            fail "unexpected argument $1 ($usage)" ;;
    esac
done
[ -x $hook ] || fail "$hook not found"
[ -f $bench ] || fail "$bench not found"
[ -f $package ] || fail "$package not found"

if [ -n "$netlist" ]; then
    grep -q "^module rxbf\b" "$netlist" || fail "$netlist holds no module rxbf"
    name=netlist_$(basename "$(dirname "$netlist")")
else
    [ -f "$source_dir/design.json" ] || fail "$source_dir/design.json not found"
    name=$(basename "$(dirname "$(realpath "$source_dir")")")
fi
dir=build/copy_point/$name
rm -rf "$dir"
mkdir -p "$dir"

# List the cell and memory models, the design and the bench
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
    echo "copy_point: design is the netlist $netlist"
else
    files=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
        "$source_dir/design.json") || fail "$source_dir/design.json lists no RTL files"
    [ -n "$files" ] || fail "$source_dir/design.json lists no RTL files"
    for file in $files; do
        [ -f "$file" ] || fail "$file not found"
        echo "$file"
    done >> "$list"
    echo "copy_point: design is the RTL of $source_dir ($(echo "$files" | wc -l) files)"
fi
echo "$package" >> "$list"
echo "$bench" >> "$list"

# Simulate, showing the bench's progress as it runs
log=$dir/sim.log
echo "copy_point: simulating, log in $log"
start=$(date +%s)
SIM_GATES=$gates SIM_THREADS=${SIM_THREADS:-4} SIM_TIMEOUT=${SIM_TIMEOUT:-900} \
    $hook "$list" rxbf_copy_point_tb 2>&1 \
    | tee "$log" | grep --line-buffered -E "^(copy_point|fourstate_sim):|FATAL|Error|error:"
status=${PIPESTATUS[0]}
seconds=$(( $(date +%s) - start ))

# Pass only on a clean exit whose verdict is a pass, with every case run
verdict=$(grep -E "^COPY_POINT (PASS|FAIL)$" "$log" | tail -1)
if [ $status -ne 0 ]; then
    fail "$name: simulator exited with $status after $seconds s (${verdict:-no verdict})"
elif [ "$verdict" != "COPY_POINT PASS" ] || grep -q "COPY_POINT FAIL" "$log"; then
    fail "$name: the bench did not pass (${verdict:-no verdict}) after $seconds s"
fi
grep -q "^copy_point: 320 cases run, 0 errors$" "$log" || fail "$name: not every case ran"
echo "copy_point: $name: all cases as the copy point requires, in $seconds s"
echo "copy_point: PASS"
