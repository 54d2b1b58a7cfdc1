#!/usr/bin/env bash
# Four-state simulation hook

set -uo pipefail

if [ $# -lt 2 ] || [ ! -f "$1" ]; then
    echo "fourstate_sim: usage: $0 FILES.f TOP [+PLUSARG ...] (file list '${1:-}' not found)"
    exit 2
fi
list=$1
top=$2
shift 2

# Build the command
threads=${SIM_THREADS:-4}
options=(sim -f "$list" --top "$top" --seed "${SIM_SEED:-1}" --threads "$threads" --build-threads "$threads")
if [ "${SIM_GATES:-0}" = 1 ]; then
    options+=(-nospecify)
fi

# Run it, and report a time-out as such
limit=${SIM_TIMEOUT:-1800}
echo "fourstate_sim: poppy ${options[*]} $*"
timeout --kill-after=30 "$limit" poppy "${options[@]}" "$@"
status=$?
if [ $status -eq 124 ] || [ $status -eq 137 ]; then
    echo "fourstate_sim: timed out after $limit s"
fi
exit $status
