#!/bin/bash
# Runs a gate-level bench on a layout netlist in four states: gatesim.sh WORK_DIR TOP SOURCE... [+PLUSARG...]
set -euo pipefail
work=$1
top=$2
shift 2
source "$(dirname "$0")/gate_sources.sh"
gate_sources "$work" "$@"
plusargs=()
for argument in "$@"; do
    case $argument in
        +*) plusargs+=("$argument") ;;
    esac
done

# ACTIVITY WINDOW
# With ACTIVITY_FILE set, the switching activity of ACTIVITY_SCOPE from ACTIVITY_FROM_NS is written as SAIF and the
# run ends at ACTIVITY_TO_NS. Both times are counted in ticks of 1 ps, the precision of the top-level benches.
window=()
if [ -n "${ACTIVITY_FILE:-}" ]; then
    ticks() { awk -v ns="$1" 'BEGIN { printf "%d", ns * 1000 + 0.5 }'; }
    window=(--activity "$ACTIVITY_FILE" --activity-scope "$ACTIVITY_SCOPE"
            --activity-from "$(ticks "$ACTIVITY_FROM_NS")" -timeout "$(ticks "$ACTIVITY_TO_NS")")
fi

# Timing checks are off because the netlist carries no delays.
exec poppy sim -f "$work/sources.f" --top "$top" --seed 1 -DFUNCTIONAL -nospecify -notimingchecks \
    --timescale 1ns/10ps --threads 1 --cache "$work/cache" "${window[@]}" "${plusargs[@]}"
