#!/usr/bin/env bash
# Post-route timing in sign-off's form, one session for each mode and corner
#
# Usage: signoff_form.sh STEM   (reads $FLOW_DIR/STEM.odb and STEM.spef)

set -uo pipefail
stem=$1
flow_dir=${FLOW_DIR:-build/flow}
mkdir -p "$flow_dir/reports"

# Run the five sessions side by side, two threads each
pids=()
for job in "func slow" "shift slow" "func fast" "shift fast" "func typical"; do
    read -r mode corner <<< "$job"
    REPORT_DB=$stem REPORT_MODE=$mode VIEW_CORNER=$corner NUM_CORES=2 \
        openroad -no_init -no_splash -exit flow/scripts/signoff_form.tcl \
        > "$flow_dir/logs/${stem}_${mode}_$corner.log" 2>&1 &
    pids+=($!)
done
status=0
for pid in "${pids[@]}"; do
    wait "$pid" || status=1
done

# Collect one line from each session; a missing line fails the step
summary=$flow_dir/reports/${stem}_signoff_form.txt
: > "$summary"
for job in "func slow" "shift slow" "func fast" "shift fast" "func typical"; do
    read -r mode corner <<< "$job"
    line=$(grep -h "^$stem $mode $corner:" "$flow_dir/reports/${stem}_${mode}_$corner.rpt" 2>/dev/null | tail -n 1)
    if [[ -z $line ]]; then
        echo "$stem $mode $corner: no result, see $flow_dir/logs/${stem}_${mode}_$corner.log" | tee -a "$summary"
        status=1
    else
        echo "$line" | tee -a "$summary"
    fi
done
exit $status
