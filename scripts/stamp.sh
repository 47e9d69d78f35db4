#!/bin/sh
# Usage: scripts/stamp.sh STAMP FILE... [-- SETTING...]
# Rewrites STAMP only when the contents or settings differ from the last run,
# so make redoes a stage on a change of content and never on a date alone.
set -eu
stamp="$1"
shift
mkdir -p "$(dirname "$stamp")"
next="$stamp.next.$$"
: > "$next"
while [ $# -gt 0 ]; do
    if [ "$1" = "--" ]; then
        shift
        printf '%s\n' "$@" >> "$next"
        break
    fi
    sha256sum "$1" >> "$next"
    shift
done
if cmp -s "$next" "$stamp"; then
    rm -f "$next"
else
    mv "$next" "$stamp"
fi
