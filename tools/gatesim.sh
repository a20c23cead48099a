#!/bin/bash
# Runs a gate-level bench on a layout netlist in four states: gatesim.sh WORK_DIR TOP SOURCE... [+PLUSARG...]
set -euo pipefail
work=$1
top=$2
shift 2
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

mkdir -p "$work"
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
plusargs=()
for argument in "$@"; do
    case $argument in
        +*) plusargs+=("$argument") ;;
    esac
done

# Timing checks are off because the netlist carries no delays.
exec poppy sim -f "$work/sources.f" --top "$top" --seed 1 -DFUNCTIONAL -nospecify -notimingchecks \
    --timescale 1ns/10ps --threads 1 --cache "$work/cache" "${plusargs[@]}"
