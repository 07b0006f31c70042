#!/usr/bin/env bash
# usage: scan_sim.sh TOP INCLUDE_DIR SOURCE...
set -euo pipefail
top=$1
include=$2
shift 2

# specify blocks off: with them on, a shift of the whole block took over five minutes
exec poppy sim --top "$top" --threads "${THREADS:-4}" -nospecify "+incdir+$include" "$@"
