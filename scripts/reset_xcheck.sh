#!/bin/bash
set -u

# A modified copy of the RTL can be checked by setting RTL_DIR and RUN_DIR.
RTL_DIR=${RTL_DIR:-rtl}
RUN_DIR=${RUN_DIR:-build/reset_xcheck}
SIM_TIMEOUT=${SIM_TIMEOUT:-300}

mkdir -p "$RUN_DIR"
rm -f "$RUN_DIR/reset_xcheck.vvp" "$RUN_DIR/build.log" "$RUN_DIR/sim.log"

# BUILD
if ! iverilog -g2012 -Wall -Wno-timescale -s reset_xcheck_tb \
        -o "$RUN_DIR/reset_xcheck.vvp" \
        tests/reset_xcheck_tb.v "$RTL_DIR"/*.v \
        sim/asap7_icg.v sim/fakeram_256x64.v tb/models/fakeram7_128x64.v \
        > "$RUN_DIR/build.log" 2>&1; then
    cat "$RUN_DIR/build.log"
    echo "reset_xcheck: FAIL build, see $RUN_DIR/build.log"
    exit 1
fi

# SIMULATE
# vvp -n turns a stray $stop into an exit, so that the run cannot wait for input.
timeout "$SIM_TIMEOUT" vvp -n "$RUN_DIR/reset_xcheck.vvp" > "$RUN_DIR/sim.log" 2>&1
status=$?
cat "$RUN_DIR/sim.log"

# VERDICT
if [ "$status" -eq 124 ]; then
    echo "reset_xcheck: FAIL simulation timed out after $SIM_TIMEOUT s"
    exit 1
fi
if [ "$status" -ne 0 ]; then
    echo "reset_xcheck: FAIL simulation exited with status $status"
    exit 1
fi
if grep -q 'FAIL' "$RUN_DIR/sim.log"; then
    exit 1
fi
if ! grep -q 'reset_xcheck: PASS' "$RUN_DIR/sim.log"; then
    echo "reset_xcheck: FAIL no PASS line in $RUN_DIR/sim.log"
    exit 1
fi
exit 0
