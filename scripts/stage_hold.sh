#!/usr/bin/env bash
# Table write data steadiness: every testbench run on the RTL with the stage-hold checker bound in.
# With --mutant the RTL is a copy whose table controller never drops the delay tables' write enable once it
# has raised it, so later staging writes land under a raised enable, and the check must then fail.

set -euo pipefail
cd "$(dirname "$0")/.."

all_runs="workload fraction_sweep table_rewrite cfg_reset core_reset envelope_switch errors registers first_slice"
mutant=0
dir=build/stage_hold
source_dir=.
period_ns=0.943
if [ "${1:-}" = "--mutant" ]; then
    mutant=1
    dir=build/stage_hold_mutant
    shift
elif [ "${1:-}" = "--source" ]; then
    # Run a patched design copy, with its own runs and period
    source_dir=${2:-}
    [ -f "$source_dir/design.json" ] || { echo "stage_hold: $source_dir/design.json not found"; exit 1; }
    dir=build/stage_hold_$(basename "$(dirname "$(realpath "$source_dir")")")
    all_runs=$(python3 -c 'import json, sys; print(" ".join(a.split("=", 1)[1] for a in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$source_dir/design.json")
    period_ns=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$source_dir/design.json")
    shift 2
fi
runs=${*:-$all_runs}

rm -rf $dir
mkdir -p $dir
cells=$(ls ${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_*.v | head -1)
list=$dir/files.f
echo "-v $cells" > $list
if [ $mutant -eq 1 ]; then
    mkdir -p $dir/rtl
    cp rtl/*.sv $dir/rtl/
    # Keep the delay tables' write enable raised after the first commit
    sed -i 's/^\( *\)delay_we_port <= serve && tbl_write;/\1delay_we_port <= (serve \&\& tbl_write) || delay_we_port;/' \
        $dir/rtl/rxbf_table_ctrl.sv
    if cmp -s rtl/rxbf_table_ctrl.sv $dir/rtl/rxbf_table_ctrl.sv; then
        echo "stage_hold: the mutation did not apply"
        exit 1
    fi
    sed "s|^rtl/|$dir/rtl/|" rtl/files.f >> $list
else
    sed "s|^|$source_dir/|" $source_dir/rtl/files.f >> $list
fi
grep -q "models/" $source_dir/rtl/files.f || ls models/*.v >> $list
sed "s|^|$source_dir/|" $source_dir/tb/bench.f >> $list
echo "stage_hold: RTL and testbench of $source_dir at $period_ns ns"
echo tests/stage_hold/rxbf_stage_hold.sv >> $list

# The team's simulator runs through its hook in tools/
hook=tools/fourstate_sim.sh
if [ ! -x $hook ]; then
    echo "stage_hold: $hook not found, so the check cannot run"
    exit 1
fi

failed=0
writes=0
for name in $runs; do
    log=$dir/$name.log
    $hook $list rxbf_tb +test=$name +period_ns=$period_ns > $log 2>&1 || true
    summary=$(grep "^STAGE HOLD:" $log || true)
    if [ -z "$summary" ]; then
        echo "FAIL $name: no stage-hold summary ($log)"
        failed=1
        continue
    fi
    checked=$(echo "$summary" | sed -n 's/^STAGE HOLD: \([0-9]*\) table writes checked, \([0-9]*\) with a staging change$/\1 \2/p')
    if [ -z "$checked" ]; then
        echo "FAIL $name: unparsed summary: $summary"
        failed=1
        continue
    fi
    set -- $checked
    writes=$((writes + $1))
    if [ "$2" -ne 0 ]; then
        echo "FAIL $name: $2 of $1 table writes saw a staging change"
        grep -m 3 "ERROR stage hold" $log | sed 's/^/     /'
        failed=1
    else
        echo "PASS $name: $1 table writes, staging steady"
    fi
done
if [ $failed -eq 0 ] && [ $writes -eq 0 ]; then
    echo "FAIL: no table write was checked"
    failed=1
fi
echo "stage_hold: $writes table writes checked"
[ $failed -eq 0 ]
