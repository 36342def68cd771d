#!/bin/bash
# Timed run of one flow stage

stage=$1
shift
folder=${BUILD:-build}/$stage
mkdir -p "$folder"

# Run the command with its output in the stage folder
echo "$stage: start $(date +%H:%M:%S)"
start=$(date +%s)
"$@" > "$folder/$stage.out" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

# Show the end of the output, the time and the result
tail -n 25 "$folder/$stage.out"
echo "$stage: $seconds s, exit $status"
echo "$seconds" > "$folder/seconds"
exit $status
