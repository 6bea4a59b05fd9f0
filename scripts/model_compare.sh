#!/usr/bin/env bash
# Timing model against flat timing

set -euo pipefail

export FLOW_DIR=${FLOW_DIR:-build/flow}
export VIEW_DB=${VIEW_DB:-7_eco.odb}
view_dir=${VIEW_DIR:-$FLOW_DIR/views}
work=$FLOW_DIR/model_compare
mkdir -p "$work"

# Time each corner flat and by its model, each in a session of its own
status=0
for corner in ${CORNERS:-slow fast}; do
    export VIEW_CORNER=$corner
    export COMPARE_FLAT=$work/flat_$corner.txt
    rm -f "$COMPARE_FLAT"
    echo "model_compare: flat timing of $FLOW_DIR/$VIEW_DB at the $corner corner, log in $work/flat_$corner.log"
    start=$(date +%s)
    if ! COMPARE_SIDE=flat openroad -no_init -no_splash -exit scripts/model_compare.tcl > "$work/flat_$corner.log" 2>&1 \
        || [[ ! -s $COMPARE_FLAT ]]; then
        echo "model_compare: flat timing at the $corner corner FAILED, last lines of the log:"
        tail -n 15 "$work/flat_$corner.log"
        status=1
        continue
    fi
    echo "model_compare: flat timing done in $(( $(date +%s) - start )) s"
    COMPARE_SIDE=model COMPARE_MODEL=$view_dir/themisto_ldp_$corner.lib \
        sta -no_splash -exit scripts/model_compare.tcl || status=1
done
exit $status
