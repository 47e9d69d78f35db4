#!/bin/bash
# Usage: MACRO_LEFS=... MACRO_LIBS=... scripts/readback_views.sh LEVEL VIEWS_DIR
# MACRO_LIBS may hold @CORNER@, as in the flow. READBACK_MODES and
# READBACK_CORNERS narrow the timing sessions (default every one).
set -u

level=${1:?level}
views=${2:?views folder}
PLATFORM_DIR=${PLATFORM_DIR:-build/platform}
WORK_DIR=${WORK_DIR:-build/checks/readback/$level}
STA=${STA:-sta -no_init -no_splash -threads 2 -exit}
OPENROAD=${OPENROAD:-openroad -no_init -no_splash -threads 2 -exit}
PYTHON_EXE=${PYTHON_EXE:-python3}
export PLATFORM_DIR MACRO_LEFS MACRO_LIBS

mkdir -p "$WORK_DIR"
status=0

# Each step's log must end in its own PASS line. A warning from the tools
# fails the step as well, because a reader that skips an object only warns.
judge() {
    local step=$1 code=$2 log=$3 pass=$4 took=$5
    grep -E "^(readback[a-z_]*: |Warning|Error|\[WARNING|\[ERROR)" "$log" | head -40
    echo "readback_views: $level $step took $took s"
    if [ "$code" -ne 0 ] || ! grep -q "^$pass\$" "$log"; then
        echo "readback_views: FAIL $level $step, see $log"
        status=1
    elif grep -qE "^(Warning|\[WARNING)" "$log"; then
        echo "readback_views: FAIL $level $step warned, see $log"
        status=1
    fi
}

# NAMES
for file in $level.gds $level.lef $level.v $level.spef \
        ${level}_SS.lib ${level}_TT.lib ${level}_FF.lib ${level}_func.sdc ${level}_shift.sdc; do
    if [ ! -s "$views/$file" ]; then
        echo "readback_views: FAIL $level missing or empty $views/$file"
        status=1
    fi
done
if [ "$status" -ne 0 ]; then
    exit 1
fi

# LEF AND LIBERTY AGAINST THE NETLIST
log=$WORK_DIR/ports.log
start=$SECONDS
LEVEL=$level VIEWS_DIR=$views $OPENROAD scripts/readback_ports.tcl > "$log" 2>&1
judge ports $? "$log" "readback_ports: PASS $level" $((SECONDS - start))

# LAYOUT
log=$WORK_DIR/gds.log
start=$SECONDS
$PYTHON_EXE scripts/readback_gds.py --level "$level" --gds "$views/$level.gds" --lef "$views/$level.lef" > "$log" 2>&1
judge gds $? "$log" "readback_gds: PASS $level" $((SECONDS - start))

# TIMING
# One session per mode and corner, each reading the netlist, the mode's SDC
# and the SPEF once.
for mode in ${READBACK_MODES:-func shift}; do
    for corner in ${READBACK_CORNERS:-SS TT FF}; do
        work=$WORK_DIR/${mode}_$corner
        mkdir -p "$work"
        log=$work/sta.log
        start=$SECONDS
        LEVEL=$level CORNER=$corner SIGNOFF_MODE=$mode VIEWS_DIR=$views WORK_DIR=$work \
            $STA scripts/readback_views.tcl > "$log" 2>&1
        judge "$mode $corner" $? "$log" "readback: PASS $level $mode $corner" $((SECONDS - start))
    done
done

if [ "$status" -eq 0 ]; then
    echo "readback_views: PASS $level, every view read back"
else
    echo "readback_views: FAIL $level"
fi
exit $status
