#!/usr/bin/env bash
# Boundary models against flat timing

set -euo pipefail

export FLOW_DIR=${FLOW_DIR:-build/flow}
export VIEW_DB=${VIEW_DB:-7_eco.odb}
view_dir=${VIEW_DIR:-$FLOW_DIR/views}
work=${COMPARE_DIR:-$FLOW_DIR/model_compare}
slews=${COMPARE_SLEWS:-12 48}
loads=${COMPARE_LOADS:-3 10 40}
jobs=${COMPARE_JOBS:-3}
first_load=${loads%% *}

# COMPARE_MODEL_ONLY=1 times the models alone against the flat results already in the folder
if [[ ${COMPARE_MODEL_ONLY:-0} != 1 ]]; then
    rm -rf "$work"
fi
mkdir -p "$work"

# Time the block flat at every corner, slew and load, each in a session of its own
flat() {
    local corner=$1 slew=$2 load=$3
    local stem=$work/flat_${corner}_${slew}_${load}
    if VIEW_CORNER=$corner COMPARE_SIDE=flat COMPARE_SLEW=$slew COMPARE_LOADS=$load \
        COMPARE_CHECKS=$([[ $load == "$first_load" ]] && echo 1 || echo 0) COMPARE_FLAT=$stem.txt \
        openroad -no_init -no_splash -threads 4 -exit scripts/model_compare.tcl > "$stem.log" 2>&1 && [[ -s $stem.txt ]]; then
        echo "model_compare: flat timing at the $corner corner, $slew ps slews, $load fF done"
        touch "$stem.passed"
    else
        echo "model_compare: flat timing at the $corner corner, $slew ps slews, $load fF FAILED, last lines of $stem.log:"
        tail -n 15 "$stem.log"
        return 1
    fi
}

for corner in ${CORNERS:-slow fast}; do
    for slew in $slews; do
        for load in $loads; do
            [[ ${COMPARE_MODEL_ONLY:-0} == 1 ]] && continue
            while (( $(jobs -rp | wc -l) >= jobs )); do
                wait -n || true
            done
            flat "$corner" "$slew" "$load" &
        done
    done
done
wait
status=0
for corner in ${CORNERS:-slow fast}; do
    for slew in $slews; do
        for load in $loads; do
            [[ -e $work/flat_${corner}_${slew}_${load}.passed ]] || status=1
        done
    done
done
if (( status )); then
    echo "model_compare: FAILED, flat timing did not complete"
    exit 1
fi

# Time each corner's late and early models at the same points. MODEL_CORNER swaps in another
# corner's models, which the comparison must reject.
for corner in ${CORNERS:-slow fast}; do
    model_corner=${MODEL_CORNER:-$corner}
    for slew in $slews; do
        files=$(for load in $loads; do echo "$work/flat_${corner}_${slew}_${load}.txt"; done)
        VIEW_CORNER=$corner COMPARE_SIDE=model COMPARE_SLEW=$slew COMPARE_LOADS="$loads" \
            COMPARE_FLAT_FILES="$files" COMPARE_TOP=$work/model_top.v \
            COMPARE_LATE=$view_dir/themisto_ldp_${model_corner}_late.lib \
            COMPARE_EARLY=$view_dir/themisto_ldp_${model_corner}_early.lib \
            sta -no_splash -exit scripts/model_compare.tcl 2>&1 | tee "$work/model_${corner}_${slew}.log" || status=1
    done
done
if (( status )); then
    echo "model_compare: FAILED"
else
    echo "model_compare: PASSED"
fi
exit $status
