#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# sim_dump.sh: one poppy bench run with a full dump
# ------------------------------------------------------------------------------
# tools/sim_dump.sh SIMULATOR FILELIST TOP VCD LOG PLUSARGS..  (poppy's exit code)
set -uo pipefail

simulator=$1
file_list=$2
top=$3
vcd=$4
log=$5
shift 5

# Arrays are dumped too, since most register banks are unpacked arrays.
"$simulator" sim -f "$file_list" --top "$top" --timescale 1ns/1ps --seed 1 \
    --threads "${TOOL_THREADS:-4}" "$@" +vcd_arrays -vcd "$vcd" > "$log" 2>&1
