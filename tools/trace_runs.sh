#!/bin/bash
# Port traces of the bench runs

set -uo pipefail

if [ $# -lt 2 ]; then
    echo "usage: $0 OUT_DIR LABEL=SOURCE_DIR..." >&2
    exit 2
fi
out_dir=$1
shift

recorder=tests/trace/port_recorder.sv
cell_models=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
jobs=${TRACE_JOBS:-4}
limit_s=${TRACE_TIMEOUT:-120}

# Write each copy's file list and its runs, one line a run: index, label, name, plusargs
mkdir -p "$out_dir"
rm -f "$out_dir/runs.txt" "$out_dir/list.txt"
for pair in "$@"; do
    label=${pair%%=*}
    source=${pair#*=}
    rm -rf "$out_dir/$label"
    mkdir -p "$out_dir/$label"
    python3 - "$source" "$out_dir/$label" "$label" "$recorder" "$cell_models" >> "$out_dir/list.txt" <<'EOF' || exit 1
import json
import sys
from pathlib import Path

source, folder, label, recorder, cell_models = sys.argv[1:]
design = json.loads((Path(source) / "design.json").read_text())
bench = design["bench"]
models = [str(Path(source) / "tb" / "models" / f"{macro}.v") for macro in design["macros"]]
lines = ["+define+FUNCTIONAL", "+define+UNIT_DELAY=",
         f"-v {cell_models}/primitives.v", f"-v {cell_models}/sky130_fd_sc_hd.v"]
lines += design["files"] + models + bench["files"] + [recorder]
(Path(folder) / "files.f").write_text("\n".join(lines) + "\n")
(Path(folder) / "top").write_text(bench["top"] + "\n")

# The bench gets the first clock's period last, as sign-off gives it
period = design["clocks"][0]["period_ns"]
for index, plusargs in enumerate(bench["plusargs"]):
    name = "_".join(word.lstrip("+").split("=", 1)[-1] if word.startswith("+test=") else
                    word.lstrip("+").replace("=", "") for word in plusargs.split())
    print(index, label, name, plusargs, f"+period_ns={period}")
EOF
done

# Take the copies in turn, run by run, so that each pair of runs ends close together
sort -s -n -k1,1 "$out_dir/list.txt" | cut -d' ' -f2- > "$out_dir/runs.txt"

# Run one bench run with the recorder bound to the design
run_one() {
    local label=$1 name=$2
    shift 2
    local folder=$out_dir/$label
    local start=$(date +%s.%N)
    timeout "$limit_s" ${POPPY:-poppy} sim -f "$folder/files.f" --top "$(cat "$folder/top")" -nospecify \
        --seed "${SIM_SEED:-1}" --threads "${SIM_THREADS:-1}" \
        --build-threads "${SIM_THREADS:-1}" "$@" +trace_file="$folder/$name.trace" \
        > "$folder/$name.out" 2> "$folder/$name.log"
    local status=$?
    local seconds=$(echo "$(date +%s.%N) - $start" | bc)
    echo "exit $status seconds $seconds" > "$folder/$name.status"
    printf 'trace_runs: %-4s %-14s exit %d, %.1f s, last line: %s\n' "$label" "$name" "$status" "$seconds" \
        "$(tail -n 1 "$folder/$name.out")"
}

# Run the list of every copy side by side
total=$(wc -l < "$out_dir/runs.txt")
echo "trace_runs: $total runs, $jobs at a time, ${limit_s} s limit each, logs in $out_dir"
started=$(date +%s)
running=0
while read -r label name plusargs; do
    if [ $running -ge "$jobs" ]; then
        wait -n
        running=$((running - 1))
    fi
    run_one "$label" "$name" $plusargs &
    running=$((running + 1))
done < "$out_dir/runs.txt"
wait
echo "trace_runs: $total runs in $(( $(date +%s) - started )) s"
