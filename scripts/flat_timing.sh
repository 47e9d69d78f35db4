#!/bin/bash
set -u

# Each mode and corner runs in a session of its own, because a session with
# both corners loaded mixes their clock latencies.
WORK_DIR=${WORK_DIR:-/var/cache/turaco-cdr/checks/flat_timing}
SESSION_TIMEOUT=${SESSION_TIMEOUT:-1800}
STA=${STA:-sta}
export WORK_DIR

mkdir -p "$WORK_DIR"
status=0
for mode in func shift; do
    for corner in SS FF; do
        log=$WORK_DIR/flat_timing_${mode}_$corner.log
        start=$SECONDS
        SIGNOFF_MODE=$mode CORNER=$corner timeout "$SESSION_TIMEOUT" \
            $STA -no_init -no_splash -exit scripts/flat_timing.tcl > "$log" 2>&1
        code=$?
        echo "flat_timing: $mode $corner took $((SECONDS - start)) s" >> "$log"
        grep '^flat_timing: ' "$log" | grep -v 'drivers without a load'
        if [ "$code" -eq 124 ]; then
            echo "flat_timing: FAIL $mode $corner timed out after $SESSION_TIMEOUT s, see $log"
            status=1
        elif [ "$code" -ne 0 ]; then
            echo "flat_timing: FAIL $mode $corner exited with $code, see $log"
            status=1
        elif ! grep -q "^flat_timing: PASS $mode $corner\$" "$log"; then
            echo "flat_timing: FAIL $mode $corner gave no verdict, see $log"
            status=1
        fi
    done
done

if [ "$status" -eq 0 ]; then
    echo "flat_timing: PASS every mode and corner"
fi
exit $status
