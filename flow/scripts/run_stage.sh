#!/usr/bin/env bash
# Stage runner with content stamps
#
# Usage: run_stage.sh STAGE OUTPUT INPUT... -- COMMAND...
# The stage runs when its output is missing, or when the hash of its inputs' contents and its
# command differs from the stamp left by its last good run. The stamp is renewed only when the
# command passes.

set -euo pipefail

stage=$1
output=$2
shift 2
inputs=()
while [[ $# -gt 0 && $1 != "--" ]]; do
    inputs+=("$1")
    shift
done
shift
flow_dir=${FLOW_DIR:-build/flow}
stamp_dir=$flow_dir/stamps
log_dir=$flow_dir/logs
mkdir -p "$stamp_dir" "$log_dir"

# Hash every input by content, in a fixed order, with the command line
for input in "${inputs[@]}"; do
    if [[ ! -e $input ]]; then
        echo "$stage: input $input is missing" >&2
        exit 1
    fi
done
hash=$({
    for input in "${inputs[@]}"; do
        printf '%s ' "$input"
        sha256sum < "$input"
    done
    printf '%s\n' "$*"
} | sha256sum | cut -d' ' -f1)

if [[ -e $output && -f $stamp_dir/$stage && $(cat "$stamp_dir/$stage") == "$hash" ]]; then
    echo "$stage: inputs unchanged, skipped"
    exit 0
fi

# Run the stage, and renew its stamp only on success
rm -f "$stamp_dir/$stage"
echo "$stage: running, log in $log_dir/$stage.log"
start=$(date +%s)
if ! "$@" > "$log_dir/$stage.log" 2>&1; then
    echo "$stage: FAILED after $(( $(date +%s) - start )) s, last lines of $log_dir/$stage.log:" >&2
    tail -n 25 "$log_dir/$stage.log" >&2
    exit 1
fi
echo "$hash" > "$stamp_dir/$stage"
echo "$stage: done in $(( $(date +%s) - start )) s"
