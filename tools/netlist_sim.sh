#!/bin/sh
# Netlist simulation in four states

# Arguments: file list, top module, then plusargs
list=$1
top=$2
shift 2

# Run without cell delays or timing checks, on a pinned thread count and seed
exec poppy sim -f "$list" --top "$top" -nospecify --threads "${SIM_THREADS:-4}" --seed "${SIM_SEED:-1}" "$@"
