#!/usr/bin/env bash
# ==============================================================================
#  stage.sh : run a flow stage when its inputs' content changes
# ==============================================================================
# stage.sh NAME BUILD_DIR INPUT... -- COMMAND...
# The stamp holds a hash of every input's content, the command line and the
# flow variables. The stage runs only when that hash differs from the one left
# by its last successful run.
set -euo pipefail

name=$1
build=$2
shift 2

inputs=()
while [[ $# -gt 0 && $1 != "--" ]]; do
    inputs+=("$1")
    shift
done
[[ $# -gt 0 ]] || { echo "stage.sh: no command for $name" >&2; exit 2; }
shift

for input in "${inputs[@]}"; do
    [[ -f $input ]] || { echo "stage.sh: $name needs $input, which is missing" >&2; exit 2; }
done

mkdir -p "$build/logs" "$build/reports" "$build/stamps"
stamp=$build/stamps/$name.sha256
log=$build/logs/$name.log

hash=$( {
    for input in "${inputs[@]}"; do
        printf '%s ' "$input"
        sha256sum < "$input"
    done
    printf '%s\n' "$*"
    env | grep -E '^(DESIGN|THREADS|CLOCK_PERIOD_PS|PLATFORM_DIR|RTL_FILES|RTL_INC)=' | sort
} | sha256sum | cut -d' ' -f1 )

if [[ -f $stamp && $(cat "$stamp") == "$hash" ]]; then
    echo "$name: inputs unchanged, kept"
    exit 0
fi

rm -f "$stamp"
echo "$name: running, log in $log"
start=$(date +%s)
if ! "$@" > "$log" 2>&1; then
    tail -n 30 "$log"
    echo "$name: FAILED after $(( $(date +%s) - start )) s, see $log" >&2
    exit 1
fi
echo "$hash" > "$stamp"
echo "$name: done in $(( $(date +%s) - start )) s"
