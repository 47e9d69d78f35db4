#!/bin/bash
# Usage: scripts/write_gds.sh RESULTS_DIR DESIGN [EXTRA_LEF EXTRA_GDS ...]
set -eu -o pipefail

results="$1"
design="$2"
shift 2
platform="${PLATFORM_DIR:?}"
work="$results/gds"
mkdir -p "$work"

# TECHNOLOGY FILE
# KLayout finds the LEFs relative to the DEF's folder, so the run-time
# technology file is written beside the DEF.
lefs="$platform/lef/asap7_tech_1x_201209.lef"
for vt in L R SL; do
    lefs="$lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef"
done
gds_files=""
for vt in L R SL; do
    gds_files="$gds_files $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds"
done
for lef in ${MACRO_LEFS:-}; do
    lefs="$lefs $lef"
done
for gds in ${MACRO_GDS:-}; do
    gds_files="$gds_files $gds"
done
$PYTHON_EXE "$FLOW_HOME/util/generate_klayout_tech.py" \
    --template "$platform/KLayout/asap7.lyt" \
    --output "$work/klayout.lyt" \
    --lef-files $lefs \
    --reference-dir "$results" \
    --map-files $(ls "$platform"/*map 2>/dev/null || true)

# STREAM OUT
# The SRAM macros are abstracts without layout in the kit, so their cells
# are allowed to stay empty.
GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name="$design" \
    -rd in_def="$results/6_final.def" \
    -rd in_files="$gds_files" \
    -rd seal_file="" \
    -rd out_file="$results/6_final.gds" \
    -rd tech_file="$work/klayout.lyt" \
    -rd layer_map="" \
    -r "$FLOW_HOME/util/def2stream.py"

# FIXED DATES
# The file carries no time of writing, so the same database gives the same
# bytes and a sign-off run of the file stays valid when the stage runs again.
python3 scripts/gds_fixed_dates.py "$results/6_final.gds"
