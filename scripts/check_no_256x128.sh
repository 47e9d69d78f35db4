#!/bin/sh
# Usage: scripts/check_no_256x128.sh PATH...
# Fails when any file under the paths names the withdrawn 256x128 macro, or
# when a path is missing or holds no file.
set -u

if [ $# -eq 0 ]; then
    echo "check_no_256x128: no path given" >&2
    exit 2
fi

status=0
count=0
for path in "$@"; do
    if [ ! -e "$path" ]; then
        echo "check_no_256x128: FAIL $path does not exist" >&2
        status=1
        continue
    fi
    for file in $(find "$path" -type f | sort); do
        count=$((count + 1))
        case "$file" in
            *256x128*)
                echo "check_no_256x128: FAIL file name $file"
                status=1
                ;;
        esac
        # Views may be compressed, and .odb and .gds are binary.
        case "$file" in
            *.gz) reader="gzip -dc" ;;
            *) reader="cat" ;;
        esac
        hits=$($reader "$file" | grep -a -c '256x128')
        if [ "$hits" -ne 0 ]; then
            echo "check_no_256x128: FAIL $file names 256x128 $hits times"
            status=1
        fi
    done
done

if [ "$count" -eq 0 ]; then
    echo "check_no_256x128: FAIL no file found under $*" >&2
    exit 1
fi
if [ "$status" -eq 0 ]; then
    echo "check_no_256x128: PASS $count files"
fi
exit $status
