#!/usr/bin/env bash
# Envelope clock gate check

set -uo pipefail
cd "$(dirname "$0")/.."

usage="usage: scripts/gate_check.sh [--source DIR] [--patch FILE] [--out DIR] [RUN ...]"
hook=tools/fourstate_sim.sh
checker=tests/clock_gate/rxbf_gate_check.sv

fail() {
    echo "gate_check: $*"
    echo "gate_check: FAIL"
    exit 1
}

# Read the arguments
patch_file=""
source_dir=""
dir=""
while [ $# -gt 0 ]; do
    case "$1" in
        --patch)
            patch_file=${2:-}
            [ -f "$patch_file" ] || fail "patch '$patch_file' not found"
            shift 2 ;;
        --source)
            source_dir=${2:-}
            [ -f "$source_dir/design.json" ] && [ -f "$source_dir/rtl/files.f" ] && [ -f "$source_dir/tb/bench.f" ] \
                || fail "'$source_dir' is no patched design copy (design.json, rtl/files.f and tb/bench.f)"
            shift 2 ;;
        --out)
            dir=${2:-}
            [ -n "$dir" ] || fail "--out needs a folder ($usage)"
            shift 2 ;;
        -*)
            fail "unexpected argument $1 ($usage)" ;;
        *)
            break ;;
    esac
done
[ -x $hook ] || fail "$hook not found, so the check cannot run"
[ -f $checker ] || fail "$checker not found"
if [ -z "$dir" ]; then
    dir=build/gate_check
    [ -n "$patch_file" ] && dir=build/gate_check_$(basename "$patch_file" .patch)
fi

# Take the runs from the sign-off configuration of the testbench, or of the patched copy
design=design.json
[ -n "$source_dir" ] && design=$source_dir/design.json
all_runs=$(python3 -c '
import json, sys
for argument in json.load(open(sys.argv[1]))["bench"]["plusargs"]:
    print(argument.removeprefix("+test="))' "$design") || fail "$design lists no testbench runs"
runs=${*:-$all_runs}
[ -n "$runs" ] || fail "no runs to check"

rm -rf "$dir"
mkdir -p "$dir"

# List the RTL, or a patched copy of it
cells=$(ls ${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_*.v | head -1)
[ -f "$cells" ] || fail "no sequential cell models in the platform"
list=$dir/files.f
echo "-v $cells" > "$list"
if [ -n "$patch_file" ]; then
    base=.
    [ -n "$source_dir" ] && base=$source_dir
    mkdir -p "$dir/copy"
    cp -r "$base/rtl" "$dir/copy/"
    echo "gate_check: applying $patch_file to a copy of the RTL in $base/rtl"
    patch -p1 -d "$dir/copy" < "$patch_file" > "$dir/patch.log" 2>&1 \
        || { cat "$dir/patch.log"; fail "the patch does not apply"; }
    sed "s|^rtl/|$dir/copy/rtl/|" "$base/rtl/files.f" >> "$list"
elif [ -n "$source_dir" ]; then
    echo "gate_check: the patched design copy in $source_dir"
    sed "s|^rtl/|$source_dir/rtl/|" "$source_dir/rtl/files.f" >> "$list"
else
    cat rtl/files.f >> "$list"
fi
grep -q "models/" rtl/files.f || ls models/*.v >> "$list"
if [ -n "$source_dir" ]; then
    sed "s|^tb/|$source_dir/tb/|" "$source_dir/tb/bench.f" >> "$list"
else
    cat tb/bench.f >> "$list"
fi
echo $checker >> "$list"

# Run each testbench run with the checker bound in
failed=0
count=0
total_idle=0
for name in $runs; do
    count=$((count + 1))
    log=$dir/$name.log
    echo "gate_check: running $name"
    $hook "$list" rxbf_tb +test=$name +period_ns=0.943 > "$log" 2>&1
    status=$?

    summaries=$(grep -c "^GATE CHECK:" "$log")
    figures=$(sed -n 's/^GATE CHECK: \([0-9]*\) ticks, \([0-9]*\) in core reset, \([0-9]*\) in \([0-9]*\) idle cycles$/\1 \2 \3 \4/p' "$log")
    reason=""
    if [ "$summaries" -ne 1 ]; then
        reason="the checker is bound $summaries times, not once"
    elif [ -z "$figures" ]; then
        reason="unparsed summary: $(grep "^GATE CHECK:" "$log")"
    elif [ $status -ne 0 ] || ! grep -q "^BENCH PASS$" "$log"; then
        reason="the testbench did not pass (exit $status)"
    fi
    if [ -n "$reason" ]; then
        echo "FAIL $name: $reason ($log)"
        failed=$((failed + 1))
        continue
    fi

    set -- $figures
    total_idle=$((total_idle + $4))
    if [ "$3" -ne 0 ]; then
        echo "FAIL $name: the gated clock ticks with the envelope idle, $3 ticks in $4 idle cycles"
        grep -m 3 "^ERROR gate check" "$log" | sed 's/^/     /'
        failed=$((failed + 1))
    elif [ "$2" -eq 0 ]; then
        echo "FAIL $name: no tick while the core reset was held"
        failed=$((failed + 1))
    elif [ "$4" -eq 0 ]; then
        echo "FAIL $name: no idle cycle checked"
        failed=$((failed + 1))
    else
        echo "PASS $name: $1 ticks, $2 in core reset, none in $4 idle cycles"
    fi
done

echo "gate_check: $total_idle idle cycles checked in $count runs"
[ $failed -eq 0 ] || fail "$failed of $count runs failed"
echo "gate_check: PASS"
