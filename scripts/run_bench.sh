#!/usr/bin/env bash
# Slice testbench runs

set -euo pipefail
cd "$(dirname "$0")/.."

all_runs="workload fraction_sweep table_rewrite cfg_reset core_reset envelope_switch errors registers first_slice
         "
period_ns=0.943
simulators=fourstate
runs=""

while [ $# -gt 0 ]; do
    case "$1" in
        --sim) simulators="$2"; shift 2 ;;
        -h|--help)
            echo "usage: scripts/run_bench.sh [--sim verilator|fourstate|both] [RUN ...]"
            echo "runs: $all_runs"
            exit 0 ;;
        *) runs="$runs $1"; shift ;;
    esac
done
runs=${runs:-$all_runs}
[ "$simulators" = both ] && simulators="verilator fourstate"

# Collect the design, its memory models and the bench in one list
mkdir -p build/bench
list=build/bench/files.f
if [ ! -f rtl/files.f ]; then
    echo "run_bench: rtl/files.f not found"
    exit 1
fi
cells=$(ls ${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_*.v | head -1)
echo "-v $cells" > $list
cat rtl/files.f >> $list
grep -q "models/" rtl/files.f || ls models/*.v >> $list
cat tb/bench.f >> $list

passed=0
failed=0

# Judge a log by its last line of its own, after the simulator's closing lines
judge() {
    local name=$1 sim=$2 log=$3 seconds=$4
    local last
    last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -1 || true)
    if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
        passed=$((passed + 1))
        printf "PASS %-16s %-10s %6.1f s\n" "$name" "$sim" "$seconds"
    else
        failed=$((failed + 1))
        printf "FAIL %-16s %-10s %6.1f s  (%s)\n" "$name" "$sim" "$seconds" "$log"
        grep -m 5 "ERROR" "$log" | sed 's/^/     /' || true
    fi
    grep "^FIGURE" "$log" | sed 's/^/     /' || true
}

for sim in $simulators; do
    case "$sim" in
        verilator)
            # Build once, as sign-off does
            dir=build/bench/verilator
            echo "run_bench: building the testbench in Verilator"
            mkdir -p $dir
            if ! verilator --binary --timing -j "$(nproc)" -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
                    --top-module rxbf_tb -Mdir $dir/obj -f $list -o rxbf_tb > $dir/build.log 2>&1; then
                tail -20 $dir/build.log
                echo "run_bench: build failed"
                exit 1
            fi
            for name in $runs; do
                log=$dir/$name.log
                start=$(date +%s.%N)
                $dir/obj/rxbf_tb +test=$name +period_ns=$period_ns > $log 2>&1 || true
                judge "$name" verilator "$log" "$(echo "$(date +%s.%N) - $start" | bc)"
            done ;;
        fourstate)
            # The four-state simulator is reached through its hook in tools/
            dir=build/bench/fourstate
            hook=tools/fourstate_sim.sh
            if [ ! -x $hook ]; then
                echo "run_bench: $hook not found, so the four-state runs cannot run"
                failed=$((failed + $(echo $runs | wc -w)))
                continue
            fi
            mkdir -p $dir
            for name in $runs; do
                log=$dir/$name.log
                start=$(date +%s.%N)
                $hook $list rxbf_tb +test=$name +period_ns=$period_ns > $log 2>&1 || true
                judge "$name" fourstate "$log" "$(echo "$(date +%s.%N) - $start" | bc)"
            done ;;
        *)
            echo "run_bench: unknown simulator $sim"
            exit 1 ;;
    esac
done

echo "bench: $passed passed, $failed failed"
[ $failed -eq 0 ]
