#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# sim_run.sh: one four-state poppy run of a file list
# ------------------------------------------------------------------------------
# tools/sim_run.sh SIMULATOR FILELIST TOP LOG [ARGS..]  (the exit code is poppy's)
set -uo pipefail

simulator=$1
file_list=$2
top=$3
log=$4
shift 4

# Every register and memory starts at X, and poppy exits 1 on $error. The
# rest of the arguments (plusargs, more tops, a timescale) go to poppy.
"$simulator" sim -f "$file_list" --top "$top" --seed 1 --threads "${TOOL_THREADS:-4}" "$@" > "$log" 2>&1
