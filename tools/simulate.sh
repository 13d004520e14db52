#!/bin/bash
# Four-state simulation

set -uo pipefail

if [ $# -lt 3 ]; then
    echo "usage: $0 TOP FILE_LIST LOG [PLUSARGS...]" >&2
    exit 2
fi
top=$1
file_list=$2
log=$3
shift 3

# Keep the simulator's own messages in the log, so that standard output holds only the testbench's lines.
# The cells' timing checks are switched off, because the checks run without back-annotated delays.
${POPPY:-poppy} sim -f "$file_list" --top "$top" -nospecify \
    --seed "${SIM_SEED:-1}" --threads "${SIM_THREADS:-4}" "$@" 2> "$log"
status=$?

if [ $status -ne 0 ]; then
    echo "simulate: exit $status, last messages of $log:" >&2
    grep -v ': warning: ' "$log" | tail -n 20 >&2
fi
exit $status
