#!/usr/bin/env bash
# Boundary timing models

set -euo pipefail

flow_dir=${FLOW_DIR:-build/flow}
view_db=${VIEW_DB:-7_eco.odb}
loads="1 4 8 16 32 64 128"
jobs=${MODEL_JOBS:-4}
models=$flow_dir/models
rm -rf "$models"
mkdir -p "$models" "$flow_dir/views"

# Measure one corner at one output load, three threads to a session
measure() {
    local corner=$1 load=$2 first=$3
    local stem=$models/${corner}_$load
    if VIEW_CORNER=$corner VIEW_DB=$view_db NUM_CORES=3 MODEL_TABLE=$stem.tsv MODEL_LOAD=$load MODEL_FIRST=$first \
        openroad -no_init -no_splash -exit flow/scripts/boundary_model.tcl > "$stem.log" 2>&1; then
        echo "boundary_models: $corner corner at $load fF done"
        touch "$stem.passed"
    else
        echo "boundary_models: $corner corner at $load fF FAILED, last lines of $stem.log:"
        tail -n 15 "$stem.log"
    fi
}

for corner in slow fast; do
    first=1
    for load in $loads; do
        while (( $(jobs -rp | wc -l) >= jobs )); do
            wait -n || true
        done
        measure "$corner" "$load" "$first" &
        first=0
    done
done
wait

# Write the late and early libraries of each corner
for corner in slow fast; do
    for load in $loads; do
        if [[ ! -e $models/${corner}_$load.passed ]]; then
            echo "boundary_models: FAILED, the $corner corner at $load fF has no measurements"
            exit 1
        fi
    done
    python3 flow/scripts/boundary_lib.py "$flow_dir/views" $(for load in $loads; do echo "$models/${corner}_$load.tsv"; done)
done
