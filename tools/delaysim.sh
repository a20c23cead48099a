#!/bin/bash
# Runs a gate-level bench on a layout netlist whose cell outputs carry their SDF delays: delaysim.sh WORK_DIR TOP SOURCE... [+PLUSARG...]
set -euo pipefail
work=$1
top=$2
shift 2
source "$(dirname "$0")/gate_sources.sh"
gate_sources "$work" "$@"
includes=()
plusargs=()
for argument in "$@"; do
    case $argument in
        +incdir+*) includes+=("-I${argument#+incdir+}") ;;
        +*) plusargs+=("$argument") ;;
    esac
done

# COMPILE
# The delays sit in the netlist's own assignments, so the cell and macro models run without their specify blocks.
iverilog -g2012 -DFUNCTIONAL "${includes[@]}" -s "$top" -o "$work/sim.vvp" -f "$work/sources.f" \
    > "$work/compile.log" 2>&1 || { tail -20 "$work/compile.log"; exit 1; }

# RUN
exec stdbuf -oL vvp -n "$work/sim.vvp" "${plusargs[@]}"
