#!/bin/bash
# Runs a gate-level bench on a layout netlist whose cell outputs carry their SDF delays: delaysim.sh WORK_DIR TOP SOURCE... [+PLUSARG...]
set -euo pipefail
work=$1
top=$2
shift 2
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

mkdir -p "$work"
includes=()
plusargs=()
{
    echo "$cells/sg13g2_udp.v"
    echo "$cells/sg13g2_stdcell.v"
    for size in 256x64 64x64 256x32; do
        echo "$srams/RM_IHPSG13_1P_${size}_c2_bm_bist.v"
    done
    echo "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    for argument in "$@"; do
        case $argument in
            +*) ;;
            *) realpath "$argument" ;;
        esac
    done
} > "$work/sources.f"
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
