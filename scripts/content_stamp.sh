#!/bin/sh
# Content stamp of a stage's inputs

stamp=$1
shift

# Hash the names and contents of the inputs, and the settings given in STAMP_SETTINGS
for input in "$@"; do
    if [ ! -f "$input" ]; then
        echo "content_stamp: missing input $input" >&2
        exit 1
    fi
done
sum=$( { printf '%s\n' "$STAMP_SETTINGS"; for input in "$@"; do printf '%s\n' "$input"; cat "$input"; done; } | sha256sum | cut -d' ' -f1)

# Rewrite the stamp only when the sum changes, so that make sees a new date only then
mkdir -p "$(dirname "$stamp")"
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$sum" ]; then
    echo "content_stamp: $stamp unchanged"
else
    echo "$sum" > "$stamp"
    echo "content_stamp: $stamp updated"
fi
