#!/bin/sh
# Usage: scripts/make_platform.sh DEST
set -eu

source_dir="${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7"
dest="${1:?destination folder}"
work="$dest.partial"

rm -rf "$work"
mkdir -p "$(dirname "$dest")"
cp -a "$source_dir" "$work"

# WITHDRAWN MACRO
# The new memory release has no 256x128, so every view of it goes.
find "$work" -name '*256x128*' -print -exec rm -f {} +

# LIBERTY
# Both Yosys and OpenROAD read the libraries unpacked.
find "$work/lib" -name '*.lib.gz' -exec gunzip -f {} +

"$(dirname "$0")/check_no_256x128.sh" "$work/lef" "$work/lib" "$work/verilog" "$work/gds"

rm -rf "$dest"
mv "$work" "$dest"
