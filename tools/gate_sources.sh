# Writes WORK/sources.f for a gate-level bench: the kit's cell and SRAM models, then every argument that is no
# plusarg, by full path. Sourced by gatesim.sh and delaysim.sh.
gate_sources() {
    local work=$1
    shift
    local cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
    local srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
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
}
