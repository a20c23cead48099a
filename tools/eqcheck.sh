#!/bin/bash
# eqcheck.sh TOP NETLIST FILE_LIST SYNTH_DIR WORK_DIR
set -euo pipefail
top=$1
netlist=$2
file_list=$3
synth=$4
work=$(realpath -m "$5")
platform=$FLOW_HOME/platforms/ihp-sg13g2/lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
tools=$(dirname "$(realpath "$0")")
steps=(layout gates rtl)

rm -rf "$work"
mkdir -p "$work/common" "$work/ungated"
for step in "${steps[@]}"; do
    mkdir -p "$work/$step/in"
done

# LIBRARIES
# The checker refuses links and inputs in its own folder, so real copies go one folder below each job.
cat "$platform/sg13g2_stdcell_slow_1p08V_125C.lib" > "$work/common/cells.lib"
libs=(--lib "$work/common/cells.lib")
for macro in RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist; do
    view=$platform/${macro}_slow_1p08V_125C.lib
    [ -f "$view" ] || view=$sram/${macro}_slow_1p08V_125C.lib
    cp "$view" "$work/common/$macro.lib"
    libs+=(--lib "$work/common/$macro.lib")
done

# UNGATED NETLIST
# The checker lets an inferred clock gate stand for its enable only when registers pair one to one, and the
# RTL step needs free registers for the x in the RTL. So the same synthesis is run again without inferred
# gates, and the chain goes RTL, ungated netlist, synthesis netlist, layout netlist.
sdc=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["settings"]["words"][3])' "$synth/run.json")
echo "eqcheck ungated: synthesis log in $work/ungated/synth.log"
start=$SECONDS
gatesyn --run-record "$work/ungated/run.json" "$tools/synth.tcl" "$work/ungated" "$top" "$sdc" "$file_list" \
    "${THREADS:-4}" ungated > "$work/ungated/synth.log" 2>&1 || { tail -20 "$work/ungated/synth.log"; exit 1; }
echo "eqcheck ungated: built in $((SECONDS - start)) s"

# REFERENCE AND NETLISTS
# The scan outputs leave every side: the reference drops the port, the netlists keep it as an inner net.
gatesyn ref --top "$top" "${libs[@]}" --remove-port 'scan_out' --findings "$work/common/ref.findings" \
    -o "$work/common/ref.v" $(cat "$file_list") > "$work/common/ref.log" 2>&1 || { tail -20 "$work/common/ref.log"; exit 1; }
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
no_scan_out "$work/ungated/synth.v" "$work/common/ungated.v"
no_scan_out "$netlist" "$work/layout/in/net.v"

for step in "${steps[@]}"; do
    cp "$work"/common/*.lib "$work/common/ref.v.boxes" "$work/$step/in/"
done
cp "$work/common/synth.v" "$work/layout/in/gold.v"
cp "$work/common/ungated.v" "$work/gates/in/gold.v"
cp "$work/common/synth.v" "$work/gates/in/net.v"
cp "$work/common/ref.v" "$work/rtl/in/ref.v"
cp "$work/common/ungated.v" "$work/rtl/in/net.v"
cp -rL "$work/ungated/hints" "$work/rtl/in/hints"

# PROOFS
lib_list=$(cd "$work/rtl" && ls in/*.lib | sed "s/.*/'&'/" | paste -sd, -)
status=0
for step in "${steps[@]}"; do
    job=$tools/eqcheck_${step}_job.yaml
    [ $step = rtl ] && job=$tools/eqcheck_job.yaml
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
