#!/bin/bash
# Proves a layout netlist equal to the RTL in two steps: eqcheck.sh TOP NETLIST FILE_LIST SYNTH_DIR WORK_DIR
#   layout: the synthesis netlist against the layout netlist (scan flops, lockup latches, buffers, sizing)
#   rtl:    the RTL against the synthesis netlist, guided by the hints that synthesis wrote
# Both have to pass; the two proofs together give the RTL against the layout netlist.
set -euo pipefail
top=$1
netlist=$2
file_list=$3
synth=$4
work=$(realpath -m "$5")
platform=$FLOW_HOME/platforms/ihp-sg13g2/lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
tools=$(dirname "$(realpath "$0")")

rm -rf "$work"
mkdir -p "$work/common" "$work/rtl/in" "$work/layout/in"

# The checker refuses links and inputs in its own folder, so real copies go one folder below each job.
cat "$platform/sg13g2_stdcell_slow_1p08V_125C.lib" > "$work/common/cells.lib"
libs=(--lib "$work/common/cells.lib")
for macro in RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist; do
    view=$platform/${macro}_slow_1p08V_125C.lib
    [ -f "$view" ] || view=$sram/${macro}_slow_1p08V_125C.lib
    cp "$view" "$work/common/$macro.lib"
    libs+=(--lib "$work/common/$macro.lib")
done

# The scan outputs leave every side: the reference drops the port, the netlists keep it as an inner net.
gatesyn ref --top "$top" "${libs[@]}" --remove-port 'scan_out' --findings "$work/common/ref.findings" \
    -o "$work/common/ref.v" $(cat "$file_list")
no_scan_out() {
    python3 - "$1" "$2" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
header, rest = text.split(");", 1)
header = re.sub(r"\s*\bscan_out\b\s*,?", "", header).rstrip().rstrip(",")
rest = re.sub(r"^(\s*)output(\s*\[15:0\]\s*scan_out\s*;)", r"\1wire\2", rest, count=1, flags=re.M)
open(sys.argv[2], "w").write(header + ");" + rest)
PYTHON
}
no_scan_out "$synth/synth.v" "$work/common/synth.v"
no_scan_out "$netlist" "$work/layout/in/net.v"

for step in rtl layout; do
    cp "$work"/common/*.lib "$work/common/ref.v.boxes" "$work/$step/in/"
done
cp "$work/common/ref.v" "$work/rtl/in/ref.v"
cp "$work/common/synth.v" "$work/rtl/in/net.v"
cp "$work/common/synth.v" "$work/layout/in/gold.v"
cp -rL "$synth/hints" "$work/rtl/in/hints"

lib_list=$(cd "$work/rtl" && ls in/*.lib | sed "s/.*/'&'/" | paste -sd, -)
status=0
for step in layout rtl; do
    job=$tools/eqcheck_job.yaml
    [ $step = layout ] && job=$tools/eqcheck_layout_job.yaml
    sed -e "s/@TOP@/$top/" -e "s/@THREADS@/${THREADS:-4}/" -e "s|\['in/cells.lib'\]|[$lib_list]|" "$job" > "$work/$step/job.yaml"
    echo "eqcheck $step: log in $work/$step/run.log"
    start=$SECONDS
    rc=0
    (cd "$work/$step" && eqcheck --config job.yaml --keep proof > run.log 2>&1) || rc=$?
    echo "eqcheck $step: exit $rc after $((SECONDS - start)) s"
    grep -h 'Verdict:' "$work/$step/run.log" | sed 's/^.*Verdict:/  /' || true
    [ $rc -eq 0 ] || status=1
done
exit $status
