#!/usr/bin/env bash
# Four-state reset check

set -uo pipefail
cd "$(dirname "$0")/.."

usage="usage: scripts/xcheck.sh rtl [--patch FILE] | netlist FILE"
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
hook=tools/fourstate_sim.sh
bench=tests/xcheck/xcheck_tb.sv

fail() {
    echo "xcheck: $*"
    echo "xcheck: FAIL"
    exit 1
}

# Read the arguments
design=${1:-}
shift || true
patch_file=""
netlist=""
case "$design" in
    rtl)
        if [ "${1:-}" = --patch ]; then
            patch_file=${2:-}
            [ -f "$patch_file" ] || fail "patch '$patch_file' not found"
            shift 2
        fi ;;
    netlist)
        netlist=${1:-}
        [ -f "$netlist" ] || fail "netlist '$netlist' not found"
        shift ;;
    *)
        fail "$usage" ;;
esac
[ $# -eq 0 ] || fail "unexpected argument $1 ($usage)"
[ -x $hook ] || fail "$hook not found"
[ -f $bench ] || fail "$bench not found"

name=$design
[ -n "$patch_file" ] && name=$(basename "$patch_file" .patch)
dir=build/checks/xcheck/$name
rm -rf "$dir"
mkdir -p "$dir"

# Make the cell models
python3 scripts/cell_models.py --kit "$kit" --out build/checks/cells/asap7_cells.v || fail "no cell models"
list=$dir/files.f
{ echo build/checks/cells/asap7_cells.v; ls models/*.v; } > "$list"

# List the design, from a patched copy of the RTL where a patch is given
if [ "$design" = rtl ]; then
    design_json=${DESIGN_JSON:-design.json}
    echo "xcheck: RTL of $design_json"
    files=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design_json") \
        || fail "$design_json lists no RTL files"
    if [ -n "$patch_file" ]; then
        mkdir -p "$dir/copy"
        for file in $files; do
            mkdir -p "$dir/copy/$(dirname "$file")"
            cp "$file" "$dir/copy/$file" || fail "$file not found"
        done
        echo "xcheck: applying $patch_file to a copy of the RTL"
        patch -p1 -d "$dir/copy" < "$patch_file" > "$dir/patch.log" 2>&1 || { cat "$dir/patch.log"; fail "patch does not apply"; }
        files=$(echo "$files" | sed "s|^|$dir/copy/|")
    fi
    for file in $files; do
        [ -f "$file" ] || fail "$file not found"
        echo "$file"
    done >> "$list"
    gates=0
else
    echo "$netlist" >> "$list"
    gates=1
fi
echo $bench >> "$list"

# Simulate, showing the bench's progress as it runs
log=$dir/sim.log
echo "xcheck: simulating the $name design from X, log in $log"
start=$(date +%s)
SIM_GATES=$gates SIM_TIMEOUT=${SIM_TIMEOUT:-600} $hook "$list" xcheck_tb 2>&1 | tee "$log" \
    | grep --line-buffered -E "^(xcheck|fourstate_sim):|ERROR|FATAL|Error|error:"
status=${PIPESTATUS[0]}
seconds=$(( $(date +%s) - start ))

# Pass only on a clean exit whose last word from the bench is a pass
last=$(grep -E "^XCHECK (PASS|FAIL)$" "$log" | tail -1)
if [ $status -ne 0 ]; then
    fail "$name: simulator exited with $status after $seconds s"
elif [ "$last" != "XCHECK PASS" ] || grep -q "XCHECK FAIL" "$log"; then
    fail "$name: the bench did not pass (${last:-no verdict}) after $seconds s"
fi
echo "xcheck: $name: PASS in $seconds s"
