#!/bin/bash
# Apply patches to a copy, each exactly as written: a hunk that needs an
# offset or fuzz, or does not apply, fails the run
# Usage: apply_patches.sh FOLDER PATCH...

folder=$1
shift
if [ -z "$folder" ] || [ $# -eq 0 ]; then
    echo "usage: apply_patches.sh FOLDER PATCH..." >&2
    exit 2
fi
root=$(pwd)
for patch in "$@"; do
    echo "eco: applying $patch"
    case "$patch" in /*) file=$patch ;; *) file=$root/$patch ;; esac
    if [ ! -f "$file" ]; then
        echo "eco: $patch does not apply exactly (missing file)"
        exit 1
    fi
    output=$(patch -d "$folder" -p1 -F 0 --forward --batch --no-backup-if-mismatch -r - -i "$file" 2>&1)
    status=$?
    printf '%s\n' "$output" | sed 's/^/eco:   /'
    # Only "patching file" lines may come back: any other line is an offset,
    # fuzz, a reversed or failed hunk, or an error
    others=$(printf '%s\n' "$output" | grep -v '^patching file ' | grep -c .)
    files=$(printf '%s\n' "$output" | grep -c '^patching file ')
    if [ $status -ne 0 ] || [ "$others" -ne 0 ] || [ "$files" -eq 0 ]; then
        echo "eco: $patch does not apply exactly (exit $status, $others other lines)"
        exit 1
    fi
    echo "eco: $patch applied to $files files"
done
