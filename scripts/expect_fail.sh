#!/bin/bash
set -u

# Usage: scripts/expect_fail.sh LOG PATTERN COMMAND...
# Passes only when COMMAND fails and its output matches PATTERN, so that a
# check which fails for another reason is not taken for the one expected.
log=$1
pattern=$2
shift 2

"$@" > "$log" 2>&1
code=$?
if [ "$code" -eq 0 ]; then
    echo "expect_fail: FAIL '$*' passed on its bad input, see $log"
    exit 1
fi
if ! grep -E -q -- "$pattern" "$log"; then
    echo "expect_fail: FAIL '$*' failed, but not with '$pattern', see $log"
    tail -5 "$log"
    exit 1
fi
echo "expect_fail: ok, exit $code: $(grep -E -m1 -- "$pattern" "$log")"
